# ============================================================
# clock.tcl  SRAMs onto the register tree, then repair
# ============================================================

source flow/lib/setup.tcl

# ---------------- SRAM clock pins ----------------

# Each SRAM joins the leaf net of the nearest register that its own clock net reaches through tree buffers only
# (no clock gate or inverter), so that it is clocked with the bank's flops.
proc mce_leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[string match BUF* [$master getName]] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![mce_is_clock_gate $master] && $pin eq "CLK"} {
                lappend leaves $current
            }
        }
    }
    lsort -unique $leaves
}

proc mce_nearest_sink {leaves x y} {
    set best      ""
    set best_cost 1e18
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set cost [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$cost < $best_cost} {
                set best      $net
                set best_cost $cost
            }
        }
    }
    return $best
}

set block [ord::get_db_block]
foreach entry $::mce_sram_clocks {
    lassign $entry name net_name
    set inst   [$block findInst $name]
    set leaves [mce_leaf_nets [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
        utl::error FLW 951 "clock: no register tree below $net_name for $name"
    }
    set box  [$inst getBBox]
    set leaf [mce_nearest_sink $leaves [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    [$inst findITerm clk] connect $leaf
    utl::info FLW 952 "clock: $name on [$leaf getName]"
}

# ---------------- root flops ----------------

# The divider, its reset register and the core reset synchronizer clock at the root, ahead of the tree, and
# are not members of the core skew group. cfg_clk then starts early enough for its insertion target.
set root_net [$block findNet $::env(MCE_ROOT_NET)]
set moved 0
foreach inst [$block getInsts] {
    if {[mce_matches_any [$inst getName] $::env(MCE_ROOT_FLOPS)]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $root_net
        incr moved
    }
}
utl::info FLW 953 "clock: $moved flops clocked at the root net $::env(MCE_ROOT_NET)"

# ---------------- repair ----------------

source flow/lib/clock.tcl
