# ============================================================
# clock_shift.tcl  cfg tree delayed in shift to land with the core tree
# ============================================================

# In functional mode the cfg tree starts at the divider, which the root clocks early, so that cfg_clk reaches
# its registers within its insertion target. In shift mode scan_clk enters the cfg root multiplexer's test input
# without the divider ahead of it, and the cfg registers clocked 445 ps before the mean of all registers
# (sign-off of the routed top, SS: u_regs.status_q[12] at 216.1 ps, mean 661.1 ps). Shift then missed hold on
# every cfg-to-core path (-198.9 ps) and on 35 cfg outputs, whose budgets count from that mean (-291.3 ps).
# Delay buffers between the test clock and the cfg multiplexer's test input are added here until, in shift, the
# cfg registers' mean arrival reaches the core registers'. The core multiplexer keeps the undelayed test clock,
# and functional mode holds test_mode at 0, so the delay is off every functional clock path.

source flow/lib/tree_align.tcl

# 1 if net is the port's net or is driven, within depth cells, from it
proc mce_reaches_net {net target depth} {
    if {$net eq $target} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    set driver [mce_net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            [mce_reaches_net [$iterm getNet] $target [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Clock pins of the registers below a net, without the SRAMs and the lockup latches (as the shift budgets' mean
# counts registers)
proc mce_shift_registers {net} {
    set pins {}
    foreach iterm [mce_tree_leaves $net] {
        set master [[$iterm getInst] getMaster]
        if {[string match fakeram* [$master getName]] || [string match DLL* [$master getName]]} {
            continue
        }
        lappend pins [mce_sta_pin $iterm]
    }
    return $pins
}

# Late arrival (ps) of the rising edge of clock at a pin, or "" where that clock does not reach it
proc mce_clock_arrival_of {pin clock} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
            set arrival [expr {[$path arrival] * 1e12}]
            set found [expr {$found eq "" ? $arrival : max($found, $arrival)}]
        }
    }
    $paths finish
    return $found
}

# Mean arrival (ps) of the rising edge of clock at the pins, nominal, on the caller's parasitics
proc mce_shift_mean {pins clock} {
    estimate_parasitics -$::mce_balance_parasitics
    sta::worst_slack_cmd max
    set sum   0.0
    set count 0
    foreach pin $pins {
        set arrival [mce_clock_arrival_of $pin $clock]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count < [llength $pins]} {
        utl::error FLW 990 "clock shift: $clock reaches $count of [llength $pins] registers"
    }
    expr {$sum / $count}
}

# scan_port: the test clock port; test_mode: the port that selects it; cfg_net and core_net: the root
# multiplexers' output nets; cfg_clock: the clock defined at the cfg multiplexer's output; cell: the delay
# buffer; limit: the most buffers added. A clock on the test port and test_mode at 1 serve the measurement; both
# are taken off again, and the caller reads its constraints again.
proc mce_align_cfg_shift {scan_port test_mode cfg_net cfg_clock core_net cell limit} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 991 "clock shift: no cell $cell"
    }
    set scan_net [mce_port_net $scan_port]
    set cfg      [$block findNet $cfg_net]
    set core     [$block findNet $core_net]
    if {$cfg eq "NULL" || $core eq "NULL"} {
        utl::error FLW 992 "clock shift: no net $cfg_net or $core_net"
    }
    set mux [[mce_net_driver $cfg] getInst]

    # The multiplexer's input that the test clock reaches through at most three cells
    set test_pin ""
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [mce_reaches_net [$iterm getNet] $scan_net 3]} {
            set test_pin $iterm
        }
    }
    if {$test_pin eq ""} {
        utl::error FLW 993 "clock shift: no input of [$mux getName] reached from $scan_port"
    }

    # The test clock does not pass the cfg multiplexer's output, where cfg_clk is defined (and deleting cfg_clk
    # would delete the cfg ports' input delays with their reference pins, after which OpenSTA crashes, ORD-2018).
    # The cfg registers' arrival in shift is therefore the test clock's arrival at the multiplexer's test input,
    # plus the core multiplexer's delay from its test input (the same cell on the same test net), plus the cfg
    # tree below the multiplexer's output as cfg_clk sees it.
    set core_mux [[mce_net_driver $core] getInst]
    set core_pin ""
    foreach iterm [$core_mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq [$test_pin getNet]} {
            set core_pin $iterm
        }
    }
    if {$core_pin eq ""} {
        utl::error FLW 998 "clock shift: [$core_mux getName] is not on the test net [[$test_pin getNet] getName]"
    }
    set cfg_pins  [mce_shift_registers $cfg]
    set core_pins [mce_shift_registers $core]
    set below     [expr {[mce_shift_mean $cfg_pins $cfg_clock] -
                         [mce_shift_mean [list [mce_sta_pin [$mux getFirstOutput]]] $cfg_clock]}]

    create_clock -name mce_shift_align -period 10000 [get_ports $scan_port]
    set_propagated_clock [all_clocks]
    set_case_analysis 1 [get_ports $test_mode]
    set core_mean [mce_shift_mean $core_pins mce_shift_align]
    set mux_delay [expr {[mce_shift_mean [list [mce_sta_pin [$core_mux getFirstOutput]]] mce_shift_align] -
                         [mce_shift_mean [list [mce_sta_pin $core_pin]] mce_shift_align]}]
    set cfg_mean  [expr {[mce_shift_mean [list [mce_sta_pin $test_pin]] mce_shift_align] + $mux_delay + $below}]
    utl::info FLW 994 [format "clock shift: %d cfg registers at %.1f ps (tree below the multiplexer %.1f ps), %d core registers at %.1f ps" \
        [llength $cfg_pins] $cfg_mean $below [llength $core_pins] $core_mean]

    lassign [$mux getLocation] x y
    set added 0
    set step  20.0
    while {$core_mean - $cfg_mean > $step / 2 && $added < $limit} {
        incr added
        set input  [$test_pin getNet]
        set buffer [odb::dbInst_create $block $master "cfg_shift_delay_$added"]
        set net    [mce_new_net "cfg_shift_delay_${added}_y"]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $test_pin disconnect
        $test_pin connect $net
        set before   $cfg_mean
        set cfg_mean [expr {[mce_shift_mean [list [mce_sta_pin $test_pin]] mce_shift_align] + $mux_delay + $below}]
        set step     [expr {max($cfg_mean - $before, 1.0)}]
        utl::info FLW 995 [format "clock shift: %d buffers, cfg registers at %.1f ps" $added $cfg_mean]
    }
    if {$core_mean - $cfg_mean > $step / 2} {
        utl::error FLW 996 [format "clock shift: %d buffers leave the cfg registers %.1f ps early" $added \
                                [expr {$core_mean - $cfg_mean}]]
    }
    delete_clock [get_clocks mce_shift_align]
    set_case_analysis 0 [get_ports $test_mode]
    utl::info FLW 997 [format "clock shift: %d %s ahead of %s, cfg registers %.1f ps from the core mean in shift" \
        $added $cell [[$test_pin getMTerm] getName] [expr {$core_mean - $cfg_mean}]]
    return $added
}
