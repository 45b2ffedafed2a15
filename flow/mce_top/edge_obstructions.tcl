# ============================================================
# edge_obstructions.tcl  routing obstructions at the SRAMs' pin edges and the partitions' side margins
# ============================================================

# The release run's first route of the top ended with two M2 spacing markers, each 13 nm short of an abstract's
# obstruction: a wire that dropped to M2 beside an SRAM's pin edge, and a wire in a partition's side margin, which
# the partition's abstract leaves outside its obstruction (run record "Top router markers at abstract edges, and
# pin access probes"). No wire of the top needs M2 or M3 beside an SRAM's pin edge, where cells are kept
# MCE_SRAM_PIN_KEEPOUT away and the pins are M4, nor M1 to M3 in a partition's side margins, which hold no signal
# pin. Routing obstructions take both out of the router's reach; with the SRAM strips a pin access probe found
# every SRAM pin's access kept. They are made after the power grid, which would otherwise cut its straps at
# them (a floorplan trial: M6 to M8 and 236 vias changed).
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set strip [expr {round($::env(MCE_SRAM_PIN_STRIP) * $dbu)}]
set made  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[string match "fakeram7_*" [$master getName]]} {
        set sides {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            if {[$pin_box xMin] == [$box xMin]} { lappend sides west }
            if {[$pin_box xMax] == [$box xMax]} { lappend sides east }
        }
        if {[llength $sides] == 0} {
            utl::error FLW 947 "edge obstructions: no signal pin of [$inst getName] on its west or east edge"
        }
        foreach side [lsort -unique $sides] {
            set x0 [expr {$side eq "west" ? [$box xMin] - $strip : [$box xMax]}]
            set x1 [expr {$side eq "west" ? [$box xMin] : [$box xMax] + $strip}]
            foreach layer {M2 M3} {
                odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
                incr made
            }
        }
    } elseif {[$master getName] eq "mce_port"} {
        # The abstract's obstruction on M2 gives its margins; R0 and MX keep x.
        set lows  {}
        set highs {}
        foreach obs [$master getObstructions] {
            if {[[$obs getTechLayer] getName] eq "M2"} {
                lappend lows  [$obs xMin]
                lappend highs [$obs xMax]
            }
        }
        if {[llength $lows] == 0 || [$inst getOrient] ni {R0 MX}} {
            utl::error FLW 948 "edge obstructions: no M2 obstruction in [$inst getName]'s abstract, or not R0 or MX"
        }
        set obs_x0 [tcl::mathfunc::min {*}$lows]
        set obs_x1 [tcl::mathfunc::max {*}$highs]
        foreach layer {M1 M2 M3} {
            set layer [$tech findLayer $layer]
            if {$obs_x0 > 0} {
                odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $obs_x0}] \
                    [$box yMax]
                incr made
            }
            if {[$box xMin] + $obs_x1 < [$box xMax]} {
                odb::dbObstruction_create $block $layer [expr {[$box xMin] + $obs_x1}] [$box yMin] [$box xMax] \
                    [$box yMax]
                incr made
            }
        }
    }
}
utl::info FLW 949 "edge obstructions: $made routing obstructions at SRAM pin edges and partition margins"
