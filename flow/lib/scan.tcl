# ============================================================
# scan.tcl  scan flop swap and chain stitching by location
# ============================================================

# ---------------- netlist queries ----------------

proc mce_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc mce_is_buffer {master} {
    regexp {^(BUF|INV|HB[0-9])} [$master getName]
}

proc mce_is_clock_gate {master} {
    regexp {^ICG} [$master getName]
}

proc mce_is_scan_flop {master} {
    regexp {^SDFH} [$master getName]
}

# The net that a clock pin traces back to through buffers and clock gates: a port, a multiplexer or a divider.
proc mce_clock_root {net} {
    while {1} {
        if {[mce_has_input_port $net]} {
            return $net
        }
        set driver [mce_net_driver $net]
        if {$driver eq ""} {
            return $net
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[mce_is_clock_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[mce_is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
}

proc mce_has_input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# The instance behind a net's buffers and inverters, or "" for an input port.
proc mce_source_inst {net} {
    while {1} {
        if {[mce_has_input_port $net]} {
            return ""
        }
        set driver [mce_net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![mce_is_buffer [$inst getMaster]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc mce_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 901 "scan: port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc mce_new_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# ---------------- flop swap ----------------

# Every DFFHQN becomes the SDFH of its drive and flavour, keeping its name. Both have QN = !D in capture.
# Instances that match keep_plain, such as a clock divider, stay plain flops.
proc mce_scan_swap {scan_enable {keep_plain {}}} {
    set db       [ord::get_db]
    set block    [ord::get_db_block]
    set enable   [mce_port_net $scan_enable]
    set swapped  0
    set skipped  {}

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            set master [$inst getMaster]
            if {[$master isSequential] && ![mce_is_clock_gate $master] && ![$master isBlock]} {
                lappend skipped "[$inst getName] $master_name"
            }
            continue
        }
        if {[mce_matches_any [$inst getName] $keep_plain]} {
            lappend skipped "[$inst getName] $master_name"
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
        set name        [$inst getName]
        set nets        [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }

    utl::info FLW 902 "scan: $swapped flops swapped to SDFH, [llength $skipped] sequential cells left as they are"
    foreach entry $skipped {
        utl::info FLW 903 "scan: not swapped: $entry"
    }
    return $swapped
}

# ---------------- chain order ----------------

# Flops in a serpentine over horizontal bands, so that each contiguous share of the list is one region.
proc mce_serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A first synchronizer stage samples a port or a register of another clock domain.
proc mce_is_first_stage {inst domain_of} {
    set source [mce_source_inst [[$inst findITerm D] getNet]]
    if {$source eq ""} {
        return 1
    }
    if {![dict exists $domain_of $source]} {
        return 0
    }
    expr {[dict get $domain_of $source] ne [dict get $domain_of $inst]}
}

proc mce_split {items count} {
    set total [llength $items]
    set parts {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {($i * $total) / $count}]
        set last  [expr {(($i + 1) * $total) / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# ---------------- stitching ----------------

# Stitches chain i from scan_in[i] to scan_out[i]. Each chain takes one share of every clock domain, in the order of
# domain_patterns (early trees first), and a lockup latch on the earlier domain's root where it passes to the next.
proc mce_scan_stitch {args} {
    set options [dict create -chains 4 -domains {} -band 10.0 -lockup DLLx1 -buffer BUFx2 -flavour R \
                     -scan_in scan_in -scan_out scan_out -first 0 -report ""]
    foreach {key value} $args {
        dict set options $key $value
    }
    set chains   [dict get $options -chains]
    set flavour  [dict get $options -flavour]
    set db       [ord::get_db]
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set lockup   [$db findMaster [dict get $options -lockup]_ASAP7_75t_$flavour]
    set buffer   [$db findMaster [dict get $options -buffer]_ASAP7_75t_$flavour]

    # Clock domain of each scan flop
    set domain_of  [dict create]
    set root_net   [dict create]
    set members    [dict create]
    set root_users [dict create]
    foreach inst [$block getInsts] {
        if {![mce_is_scan_flop [$inst getMaster]]} {
            continue
        }
        set root [mce_clock_root [[$inst findITerm CLK] getNet]]
        set domain [$root getName]
        dict set domain_of $inst $domain
        dict set root_net $domain $root
        dict lappend members $domain $inst
    }

    # A flop that feeds a clock root's driver makes a clock and stays out of the chains.
    set clock_makers {}
    dict for {domain root} $root_net {
        set driver [mce_net_driver $root]
        if {$driver eq ""} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set source [mce_source_inst [$iterm getNet]]
                if {$source ne "" && [dict exists $domain_of $source]} {
                    lappend clock_makers $source
                }
            }
        }
    }
    foreach inst $clock_makers {
        set domain [dict get $domain_of $inst]
        dict set members $domain [lsearch -all -inline -not -exact [dict get $members $domain] $inst]
        utl::info FLW 904 "scan: [$inst getName] drives a clock root and is left out of the chains"
    }

    # Domain order: the listed patterns first, in their order, then the rest
    set ordered_domains {}
    foreach pattern [dict get $options -domains] {
        foreach domain [lsort [dict keys $members]] {
            if {[string match $pattern $domain] && $domain ni $ordered_domains} {
                lappend ordered_domains $domain
            }
        }
    }
    foreach domain [lsort [dict keys $members]] {
        if {$domain ni $ordered_domains} {
            set ordered_domains [linsert $ordered_domains 0 $domain]
        }
    }

    # Shares of each domain, by location
    set band [expr {int([dict get $options -band] * $dbu)}]
    set shares [dict create]
    foreach domain $ordered_domains {
        dict set shares $domain [mce_split [mce_serpentine [dict get $members $domain] $band] $chains]
    }

    set enable_net ""
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port_index [expr {$chain + [dict get $options -first]}]
        set order {}
        foreach domain $ordered_domains {
            foreach inst [lindex [dict get $shares $domain] $chain] {
                lappend order [list $domain $inst]
            }
        }
        if {[llength $order] == 0} {
            utl::error FLW 905 "scan: chain $chain has no flops"
        }

        # The last flop must not be a synchronizer's first stage
        set last [expr {[llength $order] - 1}]
        set probe $last
        while {$probe > 0 && [mce_is_first_stage [lindex $order $probe 1] $domain_of]} {
            incr probe -1
        }
        if {$probe != $last} {
            set tail  [lindex $order $probe]
            set order [lreplace $order $probe $probe]
            lappend order $tail
        }

        # The port drives a buffer, which sign-off wants at every switching port.
        set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
        set in_net    [mce_new_net "scan_in_buffer_${chain}_y"]
        [$in_buffer findITerm A] connect [mce_port_net "[dict get $options -scan_in]\[$port_index\]"]
        [$in_buffer findITerm Y] connect $in_net
        lassign [[lindex $order 0 1] getLocation] x y
        $in_buffer setLocation $x $y
        $in_buffer setPlacementStatus PLACED

        set previous_net    $in_net
        set previous_domain ""
        set previous_inst   ""
        set lockups 0
        lappend report "chain $chain: [dict get $options -scan_in]\[$port_index\] -> [dict get $options -scan_out]\[$port_index\], [llength $order] flops"
        foreach entry $order {
            lassign $entry domain inst
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_[incr lockups]"]
                set latch_out [mce_new_net "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm D]   connect $previous_net
                [$latch findITerm CLK] connect [dict get $root_net $previous_domain]
                [$latch findITerm Q]   connect $latch_out
                lassign [$previous_inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set previous_net $latch_out
                lappend report "  lockup [$latch getName] on $previous_domain"
            }
            [$inst findITerm SI] connect $previous_net
            set previous_net    [[$inst findITerm QN] getNet]
            set previous_domain $domain
            set previous_inst   $inst
            lappend report "  [$inst getName] $domain"
        }

        # The port's tie cell is replaced by a buffer from the last flop
        set out_net [mce_port_net "[dict get $options -scan_out]\[$port_index\]"]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[regexp {^TIE} [[$tie getMaster] getName]]} {
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$out_buffer findITerm A] connect $previous_net
        [$out_buffer findITerm Y] connect $out_net
        lassign [$previous_inst getLocation] x y
        $out_buffer setLocation $x $y
        $out_buffer setPlacementStatus PLACED
        lappend report "  inversions [expr {[llength $order]}], lockups $lockups"
        utl::info FLW 906 "scan: chain $chain has [llength $order] flops and $lockups lockup latches"
    }

    if {[dict get $options -report] ne ""} {
        set file [open [dict get $options -report] w]
        puts $file [join $report "\n"]
        close $file
    }
}

# ---------------- test clock paths ----------------

# The tree builder takes a root multiplexer's test input for a sink and delays it to match the tree behind the
# multiplexer, which in shift put the link flops 500 ps after the core flops. Each listed multiplexer output's
# inputs that trace back through tree buffers to an input port are joined to that port directly, and the
# buffers left without a load are removed.
proc mce_direct_test_clocks {mux_nets} {
    set block [ord::get_db_block]
    set joined 0
    foreach name $mux_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 908 "scan: no net $name"
        }
        set cone [list [[mce_net_driver $net] getInst]]
        for {set index 0} {$index < [llength $cone]} {incr index} {
            set inst [lindex $cone $index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set input [$iterm getNet]
                set driver [mce_net_driver $input]
                if {$driver eq ""} {
                    continue
                }
                set source [$driver getInst]
                if {[regexp {^(clkbuf|delaybuf)} [$source getName]]} {
                    set root [mce_clock_root $input]
                    if {[mce_has_input_port $root]} {
                        $iterm disconnect
                        $iterm connect $root
                        incr joined
                    }
                } elseif {[llength $cone] < 3 && ![[$source getMaster] isSequential]} {
                    lappend cone $source
                }
            }
        }
    }

    # Buffers left driving nothing
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![mce_is_buffer [$inst getMaster]]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set out_net [$output getNet]
            if {[llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out_net
                incr removed
                set again 1
            }
        }
    }
    utl::info FLW 909 "scan: $joined test clock inputs joined to their ports, $removed tree buffers removed"
}

# ---------------- chain order after the tree ----------------

# The scan input or lockup latch that a net feeds next along a chain, through buffers: {inst pin} or "".
proc mce_chain_next {net {depth 3}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {([mce_is_scan_flop [$inst getMaster]] && $pin eq "SI") || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")} {
            return [list $inst $pin]
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set found [mce_chain_next [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Stretches of consecutive scan flops of one chain, from its scan input port, split at lockup latches.
proc mce_chain_stretches {port_name} {
    set stretches {}
    set current {}
    set next [mce_chain_next [mce_port_net $port_name]]
    while {$next ne ""} {
        lassign $next inst pin
        if {$pin eq "D"} {
            lappend stretches $current
            set current {}
            set next [mce_chain_next [[$inst findITerm Q] getNet]]
            continue
        }
        lappend current $inst
        set next [mce_chain_next [[$inst findITerm QN] getNet]]
    }
    lappend stretches $current
    return $stretches
}

# Nearest-neighbour order of instances from a point.
proc mce_nearest_order {insts x y} {
    set left    $insts
    set ordered {}
    while {[llength $left] > 0} {
        set best 0
        set best_cost 1e18
        set index 0
        foreach inst $left {
            lassign [$inst getLocation] inst_x inst_y
            set cost [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $inst
        lassign [$inst getLocation] x y
    }
    return $ordered
}

# After the tree is built, each stretch of a chain is reordered so that flops on one leaf net of the tree follow
# each other, nearest first, and leaf groups follow nearest first. Neighbours then share a clock edge, where
# location order alone put two thirds of the shift hops across leaves and gave each a hold buffer. Each stretch
# keeps its first input and its last flop, so lockup latches and chain ends stay as stitched.
proc mce_scan_reorder {scan_in chains} {
    set hops 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        foreach stretch [mce_chain_stretches "$scan_in\[$chain\]"] {
            if {[llength $stretch] < 3} {
                continue
            }
            set first    [lindex $stretch 0]
            set last     [lindex $stretch end]
            set entry    [[$first findITerm SI] getNet]
            set movable  [lrange $stretch 0 end-1]

            set groups [dict create]
            foreach inst $movable {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
            }
            lassign [$first getLocation] x y
            set ordered {}
            set left [dict keys $groups]
            while {[llength $left] > 0} {
                set best 0
                set best_cost 1e18
                set index 0
                foreach leaf $left {
                    foreach inst [dict get $groups $leaf] {
                        lassign [$inst getLocation] inst_x inst_y
                        set cost [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
                        if {$cost < $best_cost} {
                            set best $index
                            set best_cost $cost
                        }
                    }
                    incr index
                }
                set leaf [lindex $left $best]
                set left [lreplace $left $best $best]
                set group [mce_nearest_order [dict get $groups $leaf] $x $y]
                lappend ordered {*}$group
                lassign [[lindex $group end] getLocation] x y
            }
            lappend ordered $last

            foreach inst $ordered {
                [$inst findITerm SI] disconnect
            }
            set previous $entry
            set previous_leaf ""
            foreach inst $ordered {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                set leaf [[[$inst findITerm CLK] getNet] getName]
                if {$leaf ne $previous_leaf} {
                    incr hops
                }
                set previous_leaf $leaf
            }
        }
    }
    utl::info FLW 907 "scan: chains reordered by leaf net, $hops hops between leaves"
}

# Registers that a net reaches through at most depth gates, buffers and inverters not counted.
proc mce_sink_flops {net {depth 3}} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            if {![mce_is_clock_gate $master] && ![$master isBlock]} {
                lappend flops $inst
            }
            continue
        }
        if {[$master isBlock]} {
            continue
        }
        set next [expr {[mce_is_buffer $master] ? $depth : $depth - 1}]
        set output [$inst getFirstOutput]
        if {$next >= 0 && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend flops {*}[mce_sink_flops [$output getNet] $next]
        }
    }
    return $flops
}
