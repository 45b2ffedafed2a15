# ============================================================
# grt_path.tcl  worst setup paths of named endpoint classes on a saved global route
# ============================================================

# Loads the top's 5_1_grt database as its setup stage does (both corners, the flow's constraints, global route
# estimates) and prints, for each endpoint pattern in MCE_PROBE_ENDS (space separated), the worst SS setup path
# in full: each pin's arrival, incremental delay, slew, the net's capacitance and fanout and the cell's place,
# then the launch and capture clock arrivals. Run:
#   MCE_PROBE_ENDS="u_crossbar.b1_data*" make mce_top-orfs FLOW_CORES_mce_top=8 \
#     ORFS_TARGETS="run RUN_SCRIPT=runs/probes/grt_path.tcl RUN_LOG_NAME_STEM=probe_grt_path"
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/timing.tcl
mce_read_corner all
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl
mce_read_constraints $::env(MCE_SDC_FILE) global_routing
report_worst_slack -max

foreach pattern $::env(MCE_PROBE_ENDS) {
    set pins [get_pins -quiet $pattern/D]
    if {![llength $pins]} {
        puts "probe: no D pin matches $pattern"
        continue
    }
    puts "probe: worst path to $pattern ([llength $pins] pins)"
    report_checks -path_delay max -corner slow -to $pins -group_path_count 1 \
        -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1
}
