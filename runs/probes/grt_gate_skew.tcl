# ============================================================
# grt_gate_skew.tcl  trial: later clocks at the clock gates of failing registers, on a saved global route
# ============================================================

# Loads the top's 5_1_grt database as its setup stage does (both corners, the flow's constraints, global route
# estimates). Each failing SS setup endpoint that is a register is traced up its clock net, through clock
# buffers and inverters, to the clock gate (ICG*) that feeds it. For each such gate the probe prints its
# registers' worst setup in (into their D pins), worst setup out (paths that they launch) and worst FF hold in.
# (MCE_PROBE_TABLE=0 leaves the table out.) With MCE_PROBE_STAGE_PS set (the delay expected of one buffer stage
# at SS, ps), the flow's gate skew rounds (flow/lib/gate_skew.tcl) run MCE_PROBE_ROUNDS times with
# MCE_PROBE_BUFFER, MCE_PROBE_MIN_GAIN and MCE_PROBE_OUT_MARGIN; the new buffers are legalized and routed by an
# incremental global route, and setup and hold are read again; then MCE_PROBE_REGISTER_ROUNDS of the register
# rounds, as the ECO stage runs them. Nothing is written. Run:
#   MCE_PROBE_STAGE_PS=18 make mce_top-orfs FLOW_CORES_mce_top=3 \
#     ORFS_TARGETS="run RUN_SCRIPT=runs/probes/grt_gate_skew.tcl RUN_LOG_NAME_STEM=probe_gate_skew"
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/timing.tcl
mce_read_corner all
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl
mce_read_constraints $::env(MCE_SDC_FILE) global_routing

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc worst_value {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc fmt {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.1f $value]
}

# The clock gate above a register's clock pin (odb iterm), through buffers and inverters, or "".
proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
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
        set net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
                break
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

# Register CLK iterms below a gate's GCLK, through buffers and inverters.
proc gate_registers {gate} {
    set result {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend result $iterm
            }
        }
    }
    return $result
}

# Pins of the named instances, found by path (a list of escaped names given to get_pins matched nothing).
proc inst_pins {names pin} {
    set pins {}
    foreach n $names {
        set found [sta::find_pin $n/$pin]
        if {$found ne "NULL" && $found ne ""} {
            lappend pins $found
        }
    }
    return $pins
}

proc summary {label} {
    puts [format "probe: %-7s setup SS %s, hold SS %s, hold FF %s, setup TNS %.1f ps, failing ends %d" $label \
              [fmt [worst_value -path_delay max -corner slow]] [fmt [worst_value -path_delay min -corner slow]] \
              [fmt [worst_value -path_delay min -corner fast]] [total_negative_slack -max] \
              [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
                            -endpoint_path_count 1]]]
}

summary before

set failing [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
                 -endpoint_path_count 1]
set gates [dict create]
set ungated 0
foreach path $failing {
    set pin [get_property $path endpoint]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || $clk eq ""} {
        incr ungated
        continue
    }
    set gate [gate_of $clk]
    if {$gate eq ""} {
        incr ungated
        continue
    }
    dict lappend gates [$gate getName] [get_property $path slack]
}
puts "probe: [llength $failing] failing endpoints, $ungated not behind a clock gate, [dict size $gates] gates"

set stage_ps  [env_or MCE_PROBE_STAGE_PS ""]
set min_gain  [env_or MCE_PROBE_MIN_GAIN 5]
set margin    [env_or MCE_PROBE_OUT_MARGIN 20]
set buffer    [env_or MCE_PROBE_BUFFER BUFx2_ASAP7_75t_R]
set block     [ord::get_db_block]
foreach name [expr {[env_or MCE_PROBE_TABLE 1] ? [lsort [dict keys $gates]] : {}}] {
    set gate [$block findInst $name]
    set registers [gate_registers $gate]
    set names [lmap iterm $registers {[$iterm getInst] getName}]
    set d   [inst_pins $names D]
    set clk [inst_pins $names CLK]
    if {![llength $d] || ![llength $clk]} {
        puts "probe: gate $name: no register pins found ([llength $registers] clock pins traced)"
        continue
    }
    set in  [worst_value -path_delay max -corner slow -to $d]
    set out [worst_value -path_delay max -corner slow -from $clk]
    set hold [worst_value -path_delay min -corner fast -to $d]
    set enable [worst_value -path_delay max -corner slow -to [inst_pins [list $name] ENA]]
    set gain ""
    if {$in ne "" && $out ne ""} {
        set gain [expr {min(-$in, $out - $margin)}]
    }
    puts [format "probe: gate %-52s %4d regs  fails %4d  in %7s  out %7s  hold FF %7s  ENA %7s  gain %s" $name \
              [llength $registers] [llength [dict get $gates $name]] [fmt $in] [fmt $out] [fmt $hold] \
              [fmt $enable] [fmt $gain]]
}

if {$stage_ps eq ""} {
    puts "probe: no MCE_PROBE_STAGE_PS, no trial"
    return
}

# The trial: the flow's own rounds (flow/lib/gate_skew.tcl), as the ECO stage runs them, then legalization and an
# incremental global route of the new buffers' nets.
source flow/lib/gate_skew.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set added [mce_gate_skew $buffer [env_or MCE_PROBE_ROUNDS 3] $min_gain $margin $stage_ps probe_gate_skew]
summary gates
incr added [mce_register_skew $buffer [env_or MCE_PROBE_REGISTER_ROUNDS 0] $min_gain $margin $stage_ps \
                probe_register_skew]
global_connect
puts "probe: $added buffers ahead of clock gates"
detailed_placement {*}$::env(MCE_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental
estimate_parasitics -global_routing
summary after
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 20 \
                  -endpoint_path_count 1] {
    puts [format "probe: after worst %7.1f  %s" [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
}
foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 10 \
                  -endpoint_path_count 1] {
    puts [format "probe: after hold FF %7.1f  %s" [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
}
foreach path [find_timing_paths -path_delay min -corner slow -sort_by_slack -group_path_count 5 \
                  -endpoint_path_count 1] {
    puts [format "probe: after hold SS %7.1f  %s" [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
}
