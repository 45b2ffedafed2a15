# runs/probes/pin_access_sram_strips.tcl  probe of the run record "Top router markers at abstract edges, and pin
# access probes": M2 and M3 obstructions 0.144 um wide beside each SRAM's pin edge, then pin access. Run as
#   make -f flow/flow.mk mce_top-orfs ORFS_TARGETS="run RUN_SCRIPT=runs/probes/pin_access_sram_strips.tcl RUN_LOG_NAME_STEM=probe_strips NUM_CORES=2"
# It reads RESULTS_DIR/6_0_eco_shift.odb (the joined ECO's shift result) and writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_shift.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(0.144 * $dbu)}]
set count 0
foreach inst [$block getInsts] {
    if {![string match "fakeram7_*" [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { lappend sides west }
        if {[$pin xMax] == [$box xMax]} { lappend sides east }
    }
    foreach side [lsort -unique $sides] {
        set x0 [expr {$side eq "west" ? [$box xMin] - $gap : [$box xMax]}]
        set x1 [expr {$side eq "west" ? [$box xMin] : [$box xMax] + $gap}]
        foreach layer {M2 M3} {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
            incr count
        }
        puts "PROBE [$inst getName] [$inst getOrient] $side edge: strip [expr {$x0/double($dbu)}] to [expr {$x1/double($dbu)}]"
    }
}
puts "PROBE $count obstructions"
set start [clock seconds]
if {[catch {pin_access -verbose 1} message]} {
    puts "PROBE pin_access stopped: $message after [expr {[clock seconds] - $start}] s"
} else {
    puts "PROBE pin_access ended without error after [expr {[clock seconds] - $start}] s"
}
exit
