# ============================================================
# clock.tcl  SRAMs on the register tree, trunk, then repair
# ============================================================

source flow/mce_top/clock_trunk.tcl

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
            if {[string match BUF* [$master getName]] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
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

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds that leaf's buffer,
# so that it clocks at leaf latency. Two SRAMs hung on one leaf net had 97 fF and a 377 ps slew at the pin.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::mce_sram_clocks {
    lassign $entry name net_name
    set inst   [$block findInst $name]
    set leaves [mce_leaf_nets [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
        utl::error FLW 951 "clock: no register tree below $net_name for $name"
    }
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set leaf    [mce_nearest_sink $leaves $pin_x $pin_y]
    set parent  [[[[mce_net_driver $leaf] getInst] findITerm A] getNet]

    set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_[incr index]"]
    set net    [mce_new_net "[$buffer getName]_y"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 952 "clock: $name on [$buffer getName] from [$parent getName]"
}

# ---------------- trunk ----------------

# Arrivals are nominal: the constraints' derates are removed here and come back when flow/lib/clock.tcl reads
# the constraints again.
set_propagated_clock [all_clocks]
unset_timing_derate
set root_net [$block findNet $::env(MCE_ROOT_NET)]
set taps [mce_build_trunk $root_net root_flop_buffer $::env(MCE_PORT_CLOCK_TABLE)]
lassign [mce_balance_taps $taps $::env(MCE_TRUNK_PASSES)] target taps

# The legalizer moves the trunk and chain buffers off each other, so the chains are checked again after it.
detailed_placement
lassign [mce_balance_taps $taps 3] target taps
mce_report_taps $taps $target $::env(REPORTS_DIR)/4_clock_taps.txt
utl::info FLW 959 [format "clock: taps balanced on %.1f ps, table in %s" $target $::env(REPORTS_DIR)/4_clock_taps.txt]
# Twice the spacing on the trunk's wires (flow/mce_top/clock_trunk.tcl). A global route of this pass's tree
# stage with the rule on its 65 nets ended with no overflow after 28 extra iterations (17 without it).
mce_trunk_rule $root_net

# ---------------- cfg_clk port registers ----------------

# The AXI4-Lite handshake registers on the cfg tree's group nearest the divider clocked about 120 ps before the
# cfg_clk mean at SS on the release run's routed top, beyond sign-off's port skew limit of 100 ps. Their clock
# pins get their delay chains here, before hold repair, from the placement's estimate. The constraints are read
# again for the clock's mean arrival at its registers, which their own procedures measure.
set ::clock_tree_built 1
read_sdc $::env(MCE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
mce_delay_port_registers cfg_clk \
    [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}] \
    [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}] \
    $::env(MCE_PORT_CLOCK_EARLY) $::env(MCE_PORT_CLOCK_LAND) $::env(MCE_CHAIN_SLOW_BUFFER) 27.0 cfg_port_delay_cts

# ---------------- repair ----------------

source flow/lib/clock.tcl
