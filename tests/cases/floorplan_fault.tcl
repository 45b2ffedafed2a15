# ==============================================================
# floorplan_fault.tcl  placed partition with a planted floorplan fault
# ==============================================================
#
# openroad -exit -no_init tests/cases/floorplan_fault.tcl with MCE_PLACED (input) and MCE_FAULTY (output).
# The receive valid pin moves to the inner edge and chain 2 loses its first scan input.

set db [odb::dbDatabase_create]
odb::read_db $db $::env(MCE_PLACED)
set block [[$db getChip] getBlock]
set die   [$block getDieArea]

# ---------------- pin on the wrong edge ----------------

set bpin [lindex [[$block findBTerm rx_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + [$die dx] / 3}]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]

# ---------------- broken chain ----------------

# The first scan input of chain 2 is disconnected, past the port's buffer.
set net [[$block findBTerm "scan_in\[2\]"] getNet]
set broken 0
for {set depth 0} {$depth < 3 && !$broken} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            $iterm disconnect
            set broken 1
            break
        }
        if {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$next eq ""} {
        break
    }
    set net $next
}
if {!$broken} {
    puts "floorplan_fault: no scan input found behind scan_in\[2\]"
    exit 1
}

odb::write_db $db $::env(MCE_FAULTY)
