# ============================================================
# grt_skew_room.tcl  room for a later capture clock at named register groups, on a saved global route
# ============================================================

# Loads the top's 5_1_grt database as its setup stage does (both corners, the flow's constraints, global route
# estimates). For each register pattern in MCE_PROBE_ENDS: the worst SS setup slack into its D pins, the worst
# SS setup slack of paths that it launches (from its CLK pins), and the worst hold slack into its D pins at each
# corner. A capture clock made later by t gains t on the first and loses t on the other two. Run:
#   MCE_PROBE_ENDS="u_crossbar.b1_data*" make mce_top-orfs FLOW_CORES_mce_top=8 \
#     ORFS_TARGETS="run RUN_SCRIPT=runs/probes/grt_skew_room.tcl RUN_LOG_NAME_STEM=probe_grt_skew"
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

foreach pattern $::env(MCE_PROBE_ENDS) {
    set d   [get_pins -quiet $pattern/D]
    set clk [get_pins -quiet $pattern/CLK]
    if {![llength $d]} {
        puts "probe: no register matches $pattern"
        continue
    }
    puts [format "probe: %-28s %4d registers  setup in %8s  setup out %8s  hold in SS %8s  FF %8s" $pattern \
              [llength $d] [worst -path_delay max -corner slow -to $d] [worst -path_delay max -corner slow -from $clk] \
              [worst -path_delay min -corner slow -to $d] [worst -path_delay min -corner fast -to $d]]
}
