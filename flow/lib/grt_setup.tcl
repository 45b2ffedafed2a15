# ============================================================
# grt_setup.tcl  setup repair on the global route
# ============================================================

# The top's global route step repairs no timing (SKIP_INCREMENTAL_REPAIR), because its stock repair reads the
# stage's written constraints before any parasitics and ran over an hour on the first tree. This session loads
# both corners, reads the constraints as sign-off does on the global route's parasitics, delays the clocks of
# failing gated registers, repairs setup with the hold margin kept, and routes the changed nets again.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/timing.tcl
mce_read_corner all
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

mce_read_constraints $::env(MCE_SDC_FILE) global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------- repair ----------------

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# ---------------- later clocks at clock gates and registers ----------------

# The top's worst classes run from plain registers late in their trees into gated registers early in theirs.
# Later clocks at those gates and registers, as the ECO gives them (flow/lib/gate_skew.tcl), come here before the
# route, since an ECO that changes thousands of cells after it loses in the reroute what it gained (run record of
# the top's detailed route). The hold that this costs is repaired in the ECO, with the rest of the routed hold.
if {$::env(MCE_GRT_GATE_SKEW_ROUNDS) > 0 || $::env(MCE_GRT_REGISTER_SKEW_ROUNDS) > 0} {
    source flow/lib/gate_skew.tcl
    set skew_buffers [mce_gate_skew $::env(MCE_GATE_SKEW_BUFFER) $::env(MCE_GRT_GATE_SKEW_ROUNDS) \
                          $::env(MCE_GATE_SKEW_MIN_GAIN) $::env(MCE_GATE_SKEW_MARGIN) $::env(MCE_GATE_SKEW_STAGE_PS) \
                          grt_gate_skew]
    incr skew_buffers [mce_register_skew $::env(MCE_GATE_SKEW_BUFFER) $::env(MCE_GRT_REGISTER_SKEW_ROUNDS) \
                           $::env(MCE_GATE_SKEW_MIN_GAIN) $::env(MCE_GATE_SKEW_MARGIN) \
                           $::env(MCE_GATE_SKEW_STAGE_PS) grt_register_skew]
    global_connect
    utl::info FLW 922 "grt setup: $skew_buffers clock buffers ahead of clock gates and registers"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# ---------------- setup repair ----------------

# The trial on the rebuilt top gained nothing after about 850 moves, in the repair's last phase, so the moves
# are capped.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(MCE_GRT_SETUP_PASSES) \
    -max_iterations $::env(MCE_GRT_SETUP_ITERATIONS) -verbose
detailed_placement {*}$::env(MCE_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_setup.rpt
check_placement

# ---------------- result ----------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
