# ============================================================
# grt_gate_delay.tcl  trial: later clocks at named clock gates, on a saved global route
# ============================================================

# Loads the top's 5_1_grt database as its setup stage does, then puts MCE_PROBE_STAGES buffers of
# MCE_PROBE_BUFFER ahead of the CLK pin of every clock gate matching MCE_PROBE_GATES (space separated), and
# reports setup at SS and hold at SS and FF before and after, on global route estimates (the new buffers
# legalized and their nets routed by an incremental global route). Nothing is written. Run:
#   MCE_PROBE_GATES="u_drain.u_bus_gate.u_icg*" make mce_top-orfs FLOW_CORES_mce_top=8 \
#     ORFS_TARGETS="run RUN_SCRIPT=runs/probes/grt_gate_delay.tcl RUN_LOG_NAME_STEM=probe_gate_delay"
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/timing.tcl
mce_read_corner all
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl
mce_read_constraints $::env(MCE_SDC_FILE) global_routing

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc summary {label} {
    puts [format "probe: %-7s setup SS %s, hold SS %s, hold FF %s, setup TNS %.1f ps" $label \
              [worst -path_delay max -corner slow] [worst -path_delay min -corner slow] \
              [worst -path_delay min -corner fast] [total_negative_slack -max]]
    foreach pattern {u_crossbar.b1_data* u_crossbar.b1_be* u_drain.bus_data* u_crossbar.b1_port* u_crossbar.b1_valid*} {
        set d   [get_pins -quiet $pattern/D]
        set clk [get_pins -quiet $pattern/CLK]
        if {![llength $d]} {
            continue
        }
        puts [format "probe: %-7s %-24s setup in %s, setup out %s, hold in FF %s" $label $pattern \
                  [worst -path_delay max -corner slow -to $d] [worst -path_delay max -corner slow -from $clk] \
                  [worst -path_delay min -corner fast -to $d]]
    }
}

summary before
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set stages $::env(MCE_PROBE_STAGES)
set added 0
foreach pattern $::env(MCE_PROBE_GATES) {
    foreach pin [get_pins -quiet $pattern/CLK] {
        # Each buffer stands at its gate (insert_buffer without a location stopped with signal 8 here).
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
        for {set index 1} {$index <= $stages} {incr index} {
            incr added
            insert_buffer -buffer_cell $::env(MCE_PROBE_BUFFER) -load_pins [list $pin] -location $location \
                -buffer_name probe_gate_delay_$added -net_name probe_gate_delay_${added}_y
        }
    }
}
puts "probe: $added buffers ahead of clock gates"
detailed_placement {*}$::env(MCE_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental
estimate_parasitics -global_routing
summary after
