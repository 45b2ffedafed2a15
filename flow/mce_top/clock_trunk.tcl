# ============================================================
# clock_trunk.tcl  core tree root, sink groups and trunk
# ============================================================

source flow/lib/setup.tcl
source flow/mce_top/geometry.tcl

# The balance reads placement estimates at the tree stage and the global route's parasitics after it. On the
# routed top it reads the extracted parasitics that the session has loaded ("kept": nothing is estimated).
if {![info exists ::mce_balance_parasitics]} {
    set ::mce_balance_parasitics placement
}

if {![info exists ::mce_chain_min]} {
    set ::mce_chain_min 0
}

proc mce_balance_estimate {} {
    if {$::mce_balance_parasitics ne "kept"} {
        estimate_parasitics -$::mce_balance_parasitics
    }
}

# ---------------- queries ----------------

proc mce_um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc mce_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc mce_iterm_xy {iterm} {
    set box [$iterm getBBox]
    list [mce_um [expr {([$box xMin] + [$box xMax]) / 2}]] [mce_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mce_centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [mce_iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc mce_place_at {inst x y {status PLACED}} {
    $inst setLocation [mce_dbu $x] [mce_dbu $y]
    $inst setPlacementStatus $status
}

# A buffer between a net and a new net of its own, at x y (um).
proc mce_clock_buffer {master name input x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [mce_new_net "${name}_y"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    mce_place_at $buffer $x $y
    return $buffer
}

proc mce_buffer_output {buffer} {
    [$buffer findITerm Y] getNet
}

# ---------------- root cells ----------------

# The root multiplexers, the gates on their inputs back to the ports, and the root flops.
proc mce_root_cells {mux_nets root_flops} {
    set block [ord::get_db_block]
    set cells {}
    foreach name $mux_nets {
        set mux [[mce_net_driver [$block findNet $name]] getInst]
        lappend cells $mux
        set pending [list [list $mux 0]]
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lassign $entry inst depth
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [mce_has_input_port $net]} {
                    continue
                }
                set driver [mce_net_driver $net]
                if {$driver eq "" || [[[$driver getInst] getMaster] isSequential] || $depth >= 2} {
                    continue
                }
                if {[$driver getInst] ni $cells} {
                    lappend cells [$driver getInst]
                    lappend pending [list [$driver getInst] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[mce_matches_any [$inst getName] $root_flops] && $inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

# ---------------- gated branches ----------------

# Sinks of a clock net: {iterm x y} for each input pin.
proc mce_net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[mce_iterm_xy $iterm]]
        }
    }
    return $sinks
}

proc mce_grid_cell {x y grid} {
    lassign $grid x0 y0 step_x step_y
    list [expr {max(0, int(floor(($x - $x0) / $step_x)))}] [expr {max(0, int(floor(($y - $y0) / $step_y)))}]
}

# Each clock gate whose registers spread over several grid cells gets one copy per cell that holds at least
# min_sinks of them, beside those registers; the few elsewhere join the nearest copy. With max_sinks, a copy
# drives at most that many registers, and master (if given) replaces the gate's cell on the gate and its copies.
proc mce_split_gate {gate grid min_sinks {max_sinks 0} {master ""}} {
    set block  [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    set cells  [dict create]
    foreach sink [mce_net_sinks $output] {
        dict lappend cells [mce_grid_cell [lindex $sink 1] [lindex $sink 2] $grid] $sink
    }
    set kept {}
    dict for {cell sinks} $cells {
        if {[llength $sinks] >= $min_sinks} {
            lappend kept $cell
        }
    }
    if {[llength $kept] == 0} {
        set kept [list [lindex [dict keys $cells] 0]]
    }

    # Sinks of small cells join the nearest kept cell
    set parts [dict create]
    foreach cell $kept {
        dict set parts $cell [dict get $cells $cell]
    }
    dict for {cell sinks} $cells {
        if {$cell in $kept} {
            continue
        }
        lassign $cell cell_x cell_y
        set best [lindex $kept 0]
        set best_cost 1e9
        foreach other $kept {
            lassign $other other_x other_y
            set cost [expr {abs($other_x - $cell_x) + abs($other_y - $cell_y)}]
            if {$cost < $best_cost} {
                set best $other
                set best_cost $cost
            }
        }
        dict set parts $best [concat [dict get $parts $best] $sinks]
    }

    # A part with more than max_sinks registers is halved across its longer side until none has, so that each
    # copy drives its registers itself and clocks one gate's delay before them.
    set pending [dict values $parts]
    set parts {}
    while {[llength $pending]} {
        set pending [lassign $pending sinks]
        if {$max_sinks <= 0 || [llength $sinks] <= $max_sinks} {
            lappend parts $sinks
            continue
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
        set half   [expr {[llength $sorted] / 2}]
        lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }

    set copies {}
    set index 0
    foreach sinks $parts {
        if {$index == 0} {
            set copy $gate
            if {$master ne ""} {
                $copy swapMaster [[ord::get_db] findMaster $master]
            }
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [mce_new_net "[$copy getName]_gclk"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $sinks {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [mce_centroid [lmap sink $sinks {lindex $sink 0}]] x y
        mce_place_at $copy $x $y
        lappend copies $copy
        incr index
    }
    return $copies
}

# ---------------- sink groups ----------------

# Every register and clock gate on the root net joins a group by grid cell and kind: register, or clock gate by
# the first of gate_bins that its register count does not exceed, since a gate's branch is deeper the more
# registers it drives. Each group hangs on a buffer of its own at its centre, which the trunk taps later.
# Sinks whose instance matches one of port_flops form one group of each kind wherever they stand, so that the
# registers on port paths share one tap and its delay chain: on taps of their own, a chain of cells near the root
# against a tap of mostly wire in the north strip put cfg_phase within 17 ps of the port registers' mean at SS
# and 97 ps before it at FF (sign-off of the routed top, run record of the gate copies). Group buffers are named
# prefix_kind_column_row. Returns the group buffers.
proc mce_group_sinks {root_net grid gate_bins master {prefix core_group} {port_flops {}}} {
    set groups [dict create]
    foreach sink [mce_net_sinks $root_net] {
        lassign $sink iterm x y
        set inst [$iterm getInst]
        set cell [$inst getMaster]
        if {[$cell isBlock] || ![$cell isSequential]} {
            continue
        }
        set kind register
        if {[mce_is_clock_gate $cell]} {
            set fanout [llength [mce_net_sinks [[$inst findITerm GCLK] getNet]]]
            set kind gate
            foreach bin [lsort -integer -decreasing $gate_bins] {
                if {$fanout <= $bin} {
                    set kind gate$bin
                }
            }
        }
        if {[mce_matches_any [$inst getName] $port_flops]} {
            dict lappend groups [list $kind port port] $iterm
        } else {
            dict lappend groups [list $kind {*}[mce_grid_cell $x $y $grid]] $iterm
        }
    }

    set buffers {}
    dict for {key iterms} $groups {
        lassign $key kind column row
        lassign [mce_centroid $iterms] x y
        set name   "${prefix}_${kind}_${column}_${row}"
        set buffer [mce_clock_buffer $master $name $root_net $x $y]
        set net    [mce_buffer_output $buffer]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend buffers $buffer
        utl::info FLW 971 "clock: group [$net getName], [llength $iterms] sinks at [format {%.1f %.1f} $x $y]"
    }
    return $buffers
}

# ---------------- arrivals ----------------

# Late arrival (ps) of the rising edge at a pin, from the worst corner, or "" where no clock reaches it.
proc mce_arrival_ps {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {[string match NULL* $path]} {
        return ""
    }
    expr {[$path arrival] * 1e12}
}

proc mce_sta_pin {iterm} {
    get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mce_iterm_arrival {iterm} {
    mce_arrival_ps [mce_sta_pin $iterm]
}

# Clock pins of registers and SRAMs below a net, through buffers, inverters and clock gates.
proc mce_tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[mce_is_clock_gate $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[mce_is_buffer $master]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {$pin in {CLK clk}} {
                lappend leaves $iterm
            }
        }
    }
    return $leaves
}

proc mce_mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [mce_arrival_ps $pin]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    expr {$sum / $count}
}

# The partition's core register arrival from its pin (ps): the mean column of its view's clock table.
proc mce_partition_latency {file clock} {
    if {![file readable $file]} {
        utl::error FLW 972 "clock: no partition clock table $file"
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {[lindex $line 0] eq $clock} {
            return [lindex $line 3]
        }
    }
    utl::error FLW 973 "clock: no $clock row in $file"
}

# ---------------- trunk ----------------

# The partition pins and group buffers below the root net, through any buffers that the tree builder's net
# repair put on it. Those buffers are removed; the divider's buffer (keep) stays on the root net.
proc mce_trunk_taps {root_net keep} {
    set taps {}
    set removed 0
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match core_group_* [$inst getName]]} {
                lappend taps $iterm
            } elseif {[$inst getName] ne $keep && [mce_is_buffer [$inst getMaster]]} {
                set output [[$inst getFirstOutput] getNet]
                lappend pending $output
                $iterm disconnect
                [$inst getFirstOutput] disconnect
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    lappend doomed $output
                }
                incr removed
            }
        }
    }
    foreach iterm $taps {
        $iterm disconnect
    }
    if {[info exists doomed]} {
        foreach net $doomed {
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    utl::info FLW 974 "clock: [llength $taps] trunk taps, $removed repair buffers removed from [$root_net getName]"
    return $taps
}

# Trunk buffers or inverters from x0 y0 towards x1 y1 (one axis), about step um apart, the last at x1 y1. Returns
# the nodes, each {cell x y parity}, the first fed by input, whose parity (1 for an inverted clock) is given.
proc mce_trunk_segment {input parity x0 y0 x1 y1 step master} {
    global mce_trunk_count
    set inverting [regexp {^INV} $master]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, round($length / $step))}]
    set nodes {}
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
        set buffer [mce_clock_buffer $master "core_trunk_[incr mce_trunk_count]" $input $x $y]
        set parity [expr {$parity ^ $inverting}]
        lappend nodes [list $buffer $x $y $parity]
        set input [mce_buffer_output $buffer]
    }
    return $nodes
}

# Output net and parity of a trunk node, to continue from it.
proc mce_node_tail {node} {
    list [mce_buffer_output [lindex $node 0]] [lindex $node 3]
}

# Index of the trunk node nearest to x y (um)
proc mce_nearest_node {nodes x y} {
    set best 0
    set best_cost 1e18
    set index 0
    foreach node $nodes {
        lassign $node buffer node_x node_y
        set cost [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
        incr index
    }
    return $best
}

# ---------------- trunk build ----------------

# The trunk leaves the root beside the core_clk pin and runs east in the strip below the SRAMs, climbs past
# bank 0's SRAMs to the strip above them and runs east and west there. Each tap (partition pin or group buffer)
# hangs on its nearest trunk node through a delay chain of its own and a tap buffer, and the chain is sized so
# that the tap's registers land on the common target: the arrival that the tap needing the earliest clock gets
# with no chain.
proc mce_build_trunk {root_net keep partition_table} {
    global mce_nodes mce_trunk_count
    set block    [ord::get_db_block]
    set geometry [mce_top_geometry]
    lassign [dict get $geometry spine] spine_x0 spine_y0 spine_x1 spine_y1
    set step     $::env(MCE_TRUNK_STEP)
    set master   $::env(MCE_TRUNK_BUFFER)

    set taps [mce_trunk_taps $root_net $keep]

    set root_mux [[mce_net_driver $root_net] getInst]
    lassign [$root_mux getLocation] root_x root_y
    set root_x [expr {[mce_um $root_x] + 1.0}]
    set root_y [mce_um $root_y]

    # Strips above and below the SRAMs, bank 0's east end, the partitions' pins. The south rail runs at the
    # root's height from a first node beside the root multiplexer, which then drives a short wire only: on the
    # rail's first 50 um the multiplexer's output slew was 87 ps.
    set sram_y0 $spine_y1
    set sram_y1 $spine_y0
    set west_x1 $spine_x0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mce_port"} {
            continue
        }
        set box [$inst getBBox]
        set sram_y0 [expr {min($sram_y0, [mce_um [$box yMin]])}]
        set sram_y1 [expr {max($sram_y1, [mce_um [$box yMax]])}]
        if {[mce_um [$box xMin]] < ($spine_x0 + $spine_x1) / 2} {
            set west_x1 [expr {max($west_x1, [mce_um [$box xMax]])}]
        }
    }
    set south_y [expr {min(max($root_y, $spine_y0 + 2.0), $sram_y0 - 2.0)}]
    set north_y [expr {($sram_y1 + $spine_y1) / 2}]
    set riser_x [expr {$west_x1 + 3.0}]
    set pin_xs {}
    foreach iterm $taps {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pin_xs [lindex [mce_iterm_xy $iterm] 0]
        }
    }
    set east_x [tcl::mathfunc::max {*}$pin_xs]
    set west_x [tcl::mathfunc::min {*}$pin_xs]

    # Rails
    set mce_trunk_count 0
    set mce_nodes [mce_trunk_segment $root_net 0 $root_x $south_y $root_x $south_y $step $master]
    set south [mce_trunk_segment {*}[mce_node_tail [lindex $mce_nodes end]] $root_x $south_y $riser_x $south_y $step $master]
    lappend mce_nodes {*}$south
    set corner [mce_node_tail [lindex $south end]]
    lappend mce_nodes {*}[mce_trunk_segment {*}$corner $riser_x $south_y $east_x $south_y $step $master]
    set riser [mce_trunk_segment {*}$corner $riser_x $south_y $riser_x $north_y $step $master]
    lappend mce_nodes {*}$riser
    set top [mce_node_tail [lindex $riser end]]
    lappend mce_nodes {*}[mce_trunk_segment {*}$top $riser_x $north_y $east_x $north_y $step $master]
    lappend mce_nodes {*}[mce_trunk_segment {*}$top $riser_x $north_y $west_x $north_y $step $master]
    # A node where the trunk branches drives two rails' first wires and takes the stronger cell.
    set branches 0
    foreach node $mce_nodes {
        set children 0
        foreach iterm [[mce_buffer_output [lindex $node 0]] getITerms] {
            if {[$iterm isInputSignal] && [string match core_trunk_* [[$iterm getInst] getName]]} {
                incr children
            }
        }
        if {$children > 1} {
            [lindex $node 0] swapMaster [[ord::get_db] findMaster $::env(MCE_TRUNK_BRANCH_BUFFER)]
            incr branches
        }
    }
    utl::info FLW 975 [format "clock: trunk of %d %s (%d branch nodes), rails at y %.1f and %.1f um, riser at x %.1f um" \
        [llength $mce_nodes] $master $branches $south_y $north_y $riser_x]

    # Taps on their nearest trunk node, through a tap buffer and leg buffers every step um. The group taps of a
    # node share one feed buffer, so that the trunk carries one load for them: their chains on the trunk itself
    # slowed it by 15 ps to the farthest partition.
    set partition_latency [mce_partition_latency $partition_table core_clk]
    set tap_list {}
    set feeds [dict create]
    foreach iterm $taps {
        set inst [$iterm getInst]
        lassign [mce_iterm_xy $iterm] x y
        set node [mce_nearest_node $mce_nodes $x $y]
        lassign [lindex $mce_nodes $node] node_buffer node_x node_y parity
        set name   [string map {\\ "" [ "" ] "" . _} [$inst getName]]
        set source [mce_buffer_output $node_buffer]
        if {![[$inst getMaster] isBlock]} {
            if {![dict exists $feeds $node]} {
                dict set feeds $node [mce_clock_buffer $::env(MCE_FEED_BUFFER) "core_feed_$node" $source $node_x $node_y]
            }
            set source [mce_buffer_output [dict get $feeds $node]]
        }
        # A tap on an inverted node restores the clock's sense with an inverter.
        set tap_master [expr {$parity ? $::env(MCE_TAP_INVERTER) : $::env(MCE_TAP_BUFFER)}]
        set driver [mce_clock_buffer $tap_master "core_tap_$name" $source $node_x $node_y]
        set net    [mce_buffer_output $driver]
        set length [expr {abs($x - $node_x) + abs($y - $node_y)}]
        set legs   [expr {int($length / $step)}]
        for {set leg 1} {$leg <= $legs} {incr leg} {
            set fraction [expr {$leg / double($legs + 1)}]
            set buffer [mce_clock_buffer $::env(MCE_TAP_BUFFER) "core_tap_${name}_$leg" $net \
                            [expr {$node_x + ($x - $node_x) * $fraction}] [expr {$node_y + ($y - $node_y) * $fraction}]]
            set net [mce_buffer_output $buffer]
        }
        $iterm connect $net
        set tap [dict create pin $iterm name $name node $node source $source driver $driver chain {} size {0 0}]
        if {[[$inst getMaster] isBlock]} {
            dict set tap latency $partition_latency
        } else {
            dict set tap leaves [lmap leaf [mce_tree_leaves [mce_buffer_output $inst]] {mce_sta_pin $leaf}]
        }
        lappend tap_list $tap
    }
    return $tap_list
}

# ---------------- balance ----------------

# Sets a tap's delay chain between its source and its tap buffer to count buffers, the first slow of them of the
# slower flavour. Buffers already placed are kept, so that a legalized chain stays where it is.
proc mce_set_chain {tap count slow} {
    global mce_nodes
    set chain [dict get $tap chain]
    # The cells beside a removed chain buffer, whose nets a routed top's ECO routes again
    lappend ::mce_chain_touched [[dict get $tap driver] getName]
    while {[llength $chain] > $count} {
        set buffer [lindex $chain end]
        if {[llength $chain] > 1} {
            lappend ::mce_chain_touched [[lindex $chain end-1] getName]
        }
        set output [mce_buffer_output $buffer]
        set input  [[$buffer findITerm A] getNet]
        set driver [[dict get $tap driver] findITerm A]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $driver connect $input
        set chain [lrange $chain 0 end-1]
    }
    lassign [lindex $mce_nodes [dict get $tap node]] node x y
    while {[llength $chain] < $count} {
        set index  [expr {[llength $chain] + 1}]
        set driver [[dict get $tap driver] findITerm A]
        set input  [$driver getNet]
        set buffer [mce_clock_buffer $::env(MCE_CHAIN_BUFFER) "core_chain_[dict get $tap name]_$index" $input \
                        [expr {$x + 0.432 * $index}] $y]
        $driver disconnect
        $driver connect [mce_buffer_output $buffer]
        lappend chain $buffer
    }
    set index 0
    foreach buffer $chain {
        set master [expr {[incr index] <= $slow ? $::env(MCE_CHAIN_SLOW_BUFFER) : $::env(MCE_CHAIN_BUFFER)}]
        if {[[$buffer getMaster] getName] ne $master} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
    }
    dict set tap chain $chain
    dict set tap size [list $count $slow]
    return $tap
}

# Each pass measures, at the slow corner without derates, the arrival at every tap pin, the delay of every
# chain and the latency below every tap. The common target is the latest landing of a tap without its chain;
# each chain is then sized to land its tap on it, in whole stages of the chain buffer and, for the remainder,
# by how many of them are of the slower flavour.
proc mce_balance_taps {taps passes} {
    set fast 21.0
    set slow 27.0
    set target 0.0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        mce_balance_estimate
        sta::worst_slack_cmd max

        # Tap figures and chain stage delays
        set measured {}
        set fast_stages {}
        set slow_stages {}
        foreach tap $taps {
            set arrival [mce_iterm_arrival [dict get $tap pin]]
            set chain   0.0
            set previous ""
            foreach buffer [dict get $tap chain] {
                set at [mce_iterm_arrival [$buffer findITerm A]]
                if {$previous ne ""} {
                    set delay [expr {$at - [lindex $previous 1]}]
                    if {[[[lindex $previous 0] getMaster] getName] eq $::env(MCE_CHAIN_SLOW_BUFFER)} {
                        lappend slow_stages $delay
                    } else {
                        lappend fast_stages $delay
                    }
                }
                set previous [list $buffer $at]
            }
            if {[llength [dict get $tap chain]]} {
                set first [mce_iterm_arrival [[lindex [dict get $tap chain] 0] findITerm A]]
                set chain [expr {[mce_iterm_arrival [[dict get $tap driver] findITerm A]] - $first}]
            }
            if {[dict exists $tap latency]} {
                set below [dict get $tap latency]
            } else {
                set below [expr {[mce_mean_arrival [dict get $tap leaves]] - $arrival}]
            }
            lappend measured [list $arrival $chain $below]
        }
        if {[llength $fast_stages]} {
            set fast [expr {[tcl::mathop::+ {*}$fast_stages] / [llength $fast_stages]}]
        }
        if {[llength $slow_stages]} {
            set slow [expr {[tcl::mathop::+ {*}$slow_stages] / [llength $slow_stages]}]
        }

        # A chain takes more than its stages alone, since its last buffer drives the tap buffer: the excess is
        # measured on each chain and averaged for taps without one.
        set excess {}
        foreach tap $taps figures $measured {
            lassign [dict get $tap size] count count_slow
            if {$count > 0} {
                lappend excess [expr {[lindex $figures 1] - $count * $fast - $count_slow * ($slow - $fast)}]
            }
        }
        set excess_mean [expr {[llength $excess] ? [tcl::mathop::+ {*}$excess] / [llength $excess] : 0.0}]
        set target 0.0
        foreach tap $taps figures $measured {
            lassign $figures arrival chain below
            set target [expr {max($target, $arrival - $chain + $below)}]
        }

        # Chain sizes
        set changed 0
        set worst 0.0
        set updated {}
        foreach tap $taps figures $measured {
            lassign $figures arrival chain below
            lassign [dict get $tap size] count count_slow
            set off    [expr {$arrival + $below - $target}]
            set worst  [expr {max($worst, abs($off))}]
            set wanted [expr {$chain - $off}]
            set extra  [expr {$count > 0 ? $chain - $count * $fast - $count_slow * ($slow - $fast) : $excess_mean}]
            # On a routed top without a new route (::mce_chain_fixed), a chain keeps its length and only the
            # flavour of its buffers changes, which needs no wire of its own.
            set fixed [expr {[info exists ::mce_chain_fixed] && $::mce_chain_fixed}]
            if {$fixed} {
                set best [list $count $count_slow]
                set best_error [expr {abs($count * $fast + $count_slow * ($slow - $fast) + $extra - $wanted)}]
            } else {
                set best {0 0}
                set best_error [expr {abs($wanted)}]
            }
            for {set size [expr {$fixed ? $count : 1}]} {$fixed ? $size == $count : $size * $fast <= $wanted + $fast} \
                {incr size} {
                for {set size_slow 0} {$size_slow <= $size} {incr size_slow} {
                    set error [expr {abs($size * $fast + $size_slow * ($slow - $fast) + $extra - $wanted)}]
                    if {$error < $best_error - 0.5} {
                        set best [list $size $size_slow]
                        set best_error $error
                    }
                }
            }
            # On a routed top a chain keeps at least mce_chain_min buffers, so that no trunk net changes.
            if {[lindex $best 0] < $::mce_chain_min && $count >= $::mce_chain_min} {
                lassign [list $::mce_chain_min [expr {min($count_slow, $::mce_chain_min)}]] size size_slow
                set best [list $size $size_slow]
                set best_error [expr {abs($size * $fast + $size_slow * ($slow - $fast) + $extra - $wanted)}]
            }
            if {$best ne [dict get $tap size] && abs($off) > $best_error + 1.0} {
                set tap [mce_set_chain $tap {*}$best]
                incr changed
            }
            lappend updated $tap
        }
        set taps $updated
        utl::info FLW 976 [format "clock: pass %d, target %.1f ps, chain stage %.1f and %.1f ps, worst tap %.1f ps off, %d chains resized" \
            $pass $target $fast $slow $worst $changed]
        if {$changed == 0} {
            break
        }
    }
    return [list $target $taps]
}

# Tap table: arrival at each tap and the latency of its registers.
proc mce_report_taps {taps target file} {
    mce_balance_estimate
    sta::worst_slack_cmd max
    set out [open $file w]
    puts $out [format "# target %.1f ps, slow corner, no derates" $target]
    puts $out [format "%-40s %5s %6s %9s %9s %9s" tap node chain arrival below lands]
    foreach tap $taps {
        set iterm   [dict get $tap pin]
        set arrival [mce_iterm_arrival $iterm]
        if {[dict exists $tap latency]} {
            set below [dict get $tap latency]
        } else {
            set below [expr {[mce_mean_arrival [dict get $tap leaves]] - $arrival}]
        }
        puts $out [format "%-40s %5d %6s %9.1f %9.1f %9.1f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [dict get $tap node] [join [dict get $tap size] /] $arrival $below [expr {$arrival + $below}]]
    }
    close $out
}

# ---------------- taps of a built tree ----------------

# The taps of a built trunk, found by the names that mce_build_trunk and mce_set_chain give: each tap pin (a
# group buffer's input or a partition's core_clk pin), its tap driver core_tap_NAME and its delay chain
# core_chain_NAME_1 (next to the trunk) to _N. mce_nodes is set to one node a tap, at its chain's first buffer or
# its driver, where mce_set_chain puts new chain buffers.
proc mce_collect_taps {root_net partition_table} {
    global mce_nodes
    set block [ord::get_db_block]
    set partition_latency [mce_partition_latency $partition_table core_clk]
    set mce_nodes {}
    set taps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq "mce_port"} {
            set pin [$inst findITerm $::env(MCE_CORE_CLOCK_PORT)]
        } elseif {[string match core_group_* [$inst getName]] && [mce_is_buffer $master]} {
            set pin [$inst findITerm A]
        } else {
            continue
        }
        set name   [string map {\\ "" [ "" ] "" . _} [$inst getName]]
        set driver [$block findInst "core_tap_$name"]
        if {$driver eq "NULL"} {
            utl::error FLW 977 "clock: no tap driver core_tap_$name for [$inst getName]"
        }
        set chain {}
        set slow  0
        for {set index 1} {[set buffer [$block findInst "core_chain_${name}_$index"]] ne "NULL"} {incr index} {
            lappend chain $buffer
            if {[[$buffer getMaster] getName] eq $::env(MCE_CHAIN_SLOW_BUFFER)} {
                incr slow
            }
        }
        set anchor [expr {[llength $chain] ? [lindex $chain 0] : $driver}]
        lassign [$anchor getLocation] x y
        lappend mce_nodes [list $anchor [mce_um $x] [mce_um $y] 0]
        set tap [dict create pin $pin name $name node [expr {[llength $mce_nodes] - 1}] driver $driver \
                     chain $chain size [list [llength $chain] $slow]]
        if {[$master isBlock]} {
            dict set tap latency $partition_latency
        } else {
            dict set tap leaves [lmap leaf [mce_tree_leaves [mce_buffer_output $inst]] {mce_sta_pin $leaf}]
        }
        lappend taps $tap
    }
    utl::info FLW 978 "clock: [llength $taps] taps found on the built trunk"
    return $taps
}

# ---------------- trunk wire rule ----------------

# The trunk's wires run long beside signal wires on M5 to M7. On the routed top of the M5 pass their extracted
# capacitance came out 35 to 50% above the global route's estimates on which the taps were balanced (nets over
# 3 fF as a whole: 12 to 18% above), so the taps to the east clocked up to 47 ps late. The trunk, feed and tap
# nets and the root net get the rule that the tree builder gives its own root nets: the default width at twice
# the spacing on every routing layer. Chain nets, a buffer's width long, keep the default rule.
proc mce_trunk_rule {root_net} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    if {[set rule [$block findNonDefaultRule MCE_TRUNK_2S]] eq "NULL"} {
        set widths {}
        set spacings {}
        # The flow gives the tree stage no MIN_ROUTING_LAYER (ORFS passes it to floorplan, place and routing only):
        # the level's config names the layers in MCE_TRUNK_LAYERS.
        lassign $::env(MCE_TRUNK_LAYERS) low high
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [[$tech findLayer $low] getRoutingLevel] ||
                [$layer getRoutingLevel] > [[$tech findLayer $high] getRoutingLevel]} {
                continue
            }
            lappend widths   [$layer getName] [mce_um [$layer getWidth]]
            lappend spacings [$layer getName] [mce_um [expr {2 * [$layer getSpacing]}]]
        }
        create_ndr -name MCE_TRUNK_2S -width $widths -spacing $spacings
        set rule [$block findNonDefaultRule MCE_TRUNK_2S]
    }
    set nets [list $root_net]
    foreach inst [$block getInsts] {
        if {[regexp {^core_(trunk|feed|tap)_} [$inst getName]]} {
            lappend nets [mce_buffer_output $inst]
        }
    }
    foreach net $nets {
        $net setNonDefaultRule $rule
    }
    utl::info FLW 964 "clock: [llength $nets] trunk, feed, tap and root nets on rule MCE_TRUNK_2S"
    return [llength $nets]
}
# ---------------- cfg_clk port registers ----------------

# Sign-off holds every register on a port path to within the port skew limit of the clock's mean arrival at its
# registers. On the release run's top the AXI4-Lite handshake registers, on the cfg tree's group nearest the
# divider, clocked about 120 ps before the cfg_clk mean at SS (limit 100). Each register on a path from or to a
# cfg port that clocks more than early ps before the mean gets, on its clock pin, a chain of buffers (one chain
# for the registers of each leaf net) that brings the earliest of them to about land ps before the mean.
# Stage is the chain buffer's delay at SS, and prefix names the buffers of one step. Returns the buffers added.
proc mce_delay_port_registers {clock inputs outputs early land buffer stage prefix} {
    # The clock's mean arrival at its registers as the SDC's at_mean_arrival measures it, at the later corner
    set mean [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values [lindex [::clock_arrival::measure $clock] 2]]]]
    set registers [dict create]
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000] {
        set pin [get_property $end startpoint]
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set groups [dict create]
    foreach name [dict keys $registers] {
        set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
        if {![llength $pin]} {
            continue
        }
        set arrival [mce_arrival_ps $pin]
        if {$arrival eq "" || $arrival >= $mean - $early} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend groups [$net getName] [list $pin $arrival]
    }
    set added 0
    dict for {net members} $groups {
        set earliest [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
        set count [expr {max(1, round(($mean - $land - $earliest) / $stage))}]
        set pins  [lmap member $members {lindex $member 0}]
        for {set index 1} {$index <= $count} {incr index} {
            incr added
            insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name ${prefix}_$added \
                -net_name ${prefix}_${added}_y
        }
        utl::info FLW 942 [format "clock: %d %s port registers on %s from %.1f ps, mean %.1f ps: %d buffers" \
            [llength $pins] $clock $net $earliest $mean $count]
    }
    return $added
}

