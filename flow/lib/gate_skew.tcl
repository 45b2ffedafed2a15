# ============================================================
# gate_skew.tcl  later clocks at the clock gates of failing registers (useful skew)
# ============================================================

# On the top's global route the worst setup classes ran from plain registers late in their trees into registers
# behind clock gate copies early in theirs (run record of the top's detailed route): a later clock at such a gate
# gains its registers' input paths what it costs the paths that they launch. Each round here traces every failing
# SS setup endpoint (a register's D pin, or a gate's enable) to the clock gate above it, through clock buffers
# and inverters, and puts one buffer ahead of the CLK pin of each gate whose registers fail by more than
# min_gain ps and whose launched paths keep more than margin ps after the round's expected stage. Rounds stop
# when no gate takes a buffer. The buffers are made with odb at their gate (insert_buffer stopped with signal 8
# on these pins in a trial), and the caller legalizes them and routes their nets. Hold at the delayed registers
# and enables is left to the hold repair that follows. Needs both corners loaded (slow for setup).

# The clock gate (ICG*) above a register's clock pin (odb iterm), through buffers and inverters, or "".
proc mce_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
            return ""
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

# The register instances below a gate's GCLK, through buffers and inverters.
proc mce_gate_registers {gate} {
    set result {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend result $inst
            }
        }
    }
    return $result
}

# Timing pins of odb instances, found by path (get_pins given a list of escaped names matched nothing).
proc mce_gate_pins {insts pin} {
    set pins {}
    foreach inst $insts {
        set found [sta::find_pin [$inst getName]/$pin]
        if {$found ne "NULL" && $found ne ""} {
            lappend pins $found
        }
    }
    return $pins
}

# Worst SS setup slack (ps) of the paths selected by args, or "" when there is none.
proc mce_gate_worst {args} {
    set paths [find_timing_paths {*}$args -path_delay max -corner slow -sort_by_slack -group_path_count 1 \
                   -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Returns the number of buffers added. stage_ps is the delay expected of one buffer stage at SS.
proc mce_gate_skew {buffer rounds min_gain margin stage_ps prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        utl::error FLW 990 "gate skew: no cell $buffer"
    }
    set added 0
    set stages [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set failing [find_timing_paths -path_delay max -corner slow -slack_max [expr {-$min_gain}] \
                         -group_path_count 1000000 -endpoint_path_count 1]
        set gates [dict create]
        foreach path $failing {
            # An output port is no instance's pin (sta_to_db_pin is not asked about one).
            set end [get_property $path endpoint]
            if {[sta::Pin_is_top_level_port $end]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $end] getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate $inst
            } else {
                set clk [$inst findITerm CLK]
                if {$clk eq "NULL" || $clk eq ""} {
                    continue
                }
                set gate [mce_gate_of $clk]
            }
            if {$gate ne ""} {
                dict set gates [$gate getName] $gate
            }
        }
        set chosen {}
        dict for {name gate} $gates {
            set registers [mce_gate_registers $gate]
            set ends   [concat [mce_gate_pins $registers D] [mce_gate_pins [list $gate] ENA]]
            set starts [mce_gate_pins $registers CLK]
            if {![llength $ends]} {
                continue
            }
            set in  [mce_gate_worst -to $ends]
            set out [expr {[llength $starts] ? [mce_gate_worst -from $starts] : ""}]
            if {$in eq "" || $in > -$min_gain} {
                continue
            }
            if {$out ne "" && $out - $stage_ps < $margin} {
                continue
            }
            lappend chosen $gate
            utl::info FLW 991 [format "gate skew: round %d, %s (%d registers): in %.1f ps, out %s ps" $round \
                                   $name [llength $registers] $in [expr {$out eq "" ? "none" : [format %.1f $out]}]]
        }
        if {![llength $chosen]} {
            break
        }
        foreach gate $chosen {
            incr added
            set box     [$gate getBBox]
            set clk     [$gate findITerm CLK]
            set old_net [$clk getNet]
            set inst    [odb::dbInst_create $block $master ${prefix}_$added]
            set net     [odb::dbNet_create $block ${prefix}_${added}_y]
            $net setSigType CLOCK
            [$inst findITerm A] connect $old_net
            $clk disconnect
            $clk connect $net
            [$inst findITerm Y] connect $net
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus PLACED
            dict incr stages [$gate getName]
        }
        utl::info FLW 992 "gate skew: round $round, [llength $chosen] of [dict size $gates] gates of failing registers take a buffer"
    }
    utl::info FLW 993 "gate skew: $added buffers of $buffer ahead of [dict size $stages] clock gates"
    return $added
}

# Registers that still fail once the gates have taken their buffers: a gate whose other registers launch paths
# without room, or a register that no gate feeds (the crossbar skids). Each round puts one buffer ahead of the
# CLK pin of each standard cell register that fails by more than min_gain ps and whose own launched paths keep
# more than margin ps after the round's expected stage. Returns the number of buffers added.
proc mce_register_skew {buffer rounds min_gain margin stage_ps prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        utl::error FLW 994 "register skew: no cell $buffer"
    }
    set added 0
    set delayed [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set failing [find_timing_paths -path_delay max -corner slow -slack_max [expr {-$min_gain}] \
                         -group_path_count 1000000 -endpoint_path_count 1]
        # A later find_timing_paths frees the paths of this one: read what is needed of them first.
        set candidates {}
        foreach path $failing {
            set end [get_property $path endpoint]
            if {[sta::Pin_is_top_level_port $end]} {
                continue
            }
            set pin  [sta::sta_to_db_pin $end]
            set inst [$pin getInst]
            if {[[$inst getMaster] isBlock] || [[$pin getMTerm] getName] ne "D"} {
                continue
            }
            set clk [$inst findITerm CLK]
            if {$clk eq "NULL" || $clk eq ""} {
                continue
            }
            lappend candidates [list $inst [get_property $path slack]]
        }
        set chosen {}
        foreach candidate $candidates {
            lassign $candidate inst slack
            set out [mce_gate_worst -from [mce_gate_pins [list $inst] CLK]]
            if {$out ne "" && $out - $stage_ps < $margin} {
                continue
            }
            lappend chosen $inst
            utl::info FLW 995 [format "register skew: round %d, %s: in %.1f ps, out %s ps" $round [$inst getName] \
                                   $slack [expr {$out eq "" ? "none" : [format %.1f $out]}]]
        }
        if {![llength $chosen]} {
            break
        }
        foreach inst $chosen {
            incr added
            set box     [$inst getBBox]
            set clk     [$inst findITerm CLK]
            set old_net [$clk getNet]
            set buf     [odb::dbInst_create $block $master ${prefix}_$added]
            set net     [odb::dbNet_create $block ${prefix}_${added}_y]
            $net setSigType CLOCK
            [$buf findITerm A] connect $old_net
            $clk disconnect
            $clk connect $net
            [$buf findITerm Y] connect $net
            $buf setLocation [$box xMin] [$box yMin]
            $buf setPlacementStatus PLACED
            dict incr delayed [$inst getName]
        }
        utl::info FLW 996 "register skew: round $round, [llength $chosen] of [llength $candidates] failing registers take a buffer"
    }
    utl::info FLW 997 "register skew: $added buffers of $buffer ahead of [dict size $delayed] registers"
    return $added
}
