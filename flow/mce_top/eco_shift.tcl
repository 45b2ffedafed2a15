# ============================================================
# eco_shift.tcl  top: shift hold repair on the extracted ECO result
# ============================================================

# The first ECO session (flow/mce_top/eco.tcl) repairs in the flow's constraints, which are functional. Shift
# also times the scan inputs into the partitions' first link flops through the test path and, since the scan
# flop keeps its D check, every D pin at 10 ns. This session reads the first session's result after its final
# report's extraction, the shift constraints with both corners loaded, and each endpoint's functional setup
# slack at SS (flow/lib/eco_func_slack.tcl), which the hold repair keeps, and routes the nets near the changed
# cells again. The partition's ECO script holds the same steps, but it locks resized cells while it legalizes
# (95 overlaps and a stop, DPL-0033, when a trial ran it on the top), so the top takes them from
# flow/lib/eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Joined (MCE_ECO_JOIN = 1, flow/mce_top/eco.tcl): the first session's result before routing, the routed top's
# SPEF, and the cells that the first session changed, whose nets are routed again here with this session's.
set joined [expr {[info exists ::env(MCE_ECO_JOIN)] && $::env(MCE_ECO_JOIN)}]
source flow/lib/eco_route.tcl
read_db [expr {$joined ? [mce_eco_result func.odb] : "$::env(RESULTS_DIR)/6_final.odb"}]
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl

mce_read_constraints constraints/$::env(DESIGN_NAME)_shift.sdc $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -min
report_worst_slack -max

# ---------------- repair ----------------

remove_fillers
set before [mce_eco_snapshot]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# As in the partition's ECO script, slew is repaired ahead of the hold repair. A trial without this step kept the
# functional setup at 37 groups of endpoints and stopped after 15 cells at -159.2 ps (u_drain.pending); the trial
# with it, on the same database, kept 110 groups and reached -0.8 ps with 2,595 cells. Why the step changes the
# hold repair this much has not been found.
repair_design -slew_margin 10 -cap_margin 10
mce_keep_setup $::env(RESULTS_DIR)/eco_func_slack.txt 1.0
mce_repair_hold $::env(HOLD_SLACK_MARGIN) $::env(MCE_HOLD_SETUP_MARGIN)
# The setup slack that the delay cells keep is the functional one that mce_keep_setup set as max delays.
mce_hold_at_start $::env(HOLD_SLACK_MARGIN) $::env(MCE_HOLD_SETUP_MARGIN) $::env(MCE_ECO_HOLD_ROUNDS) \
    $::env(MCE_ECO_HOLD_CELLS)
report_worst_slack -min
report_worst_slack -max
report_check_types -violators -max_count 50

mce_eco_legalize $before
global_connect

# ---------------- routing ----------------

set changed [mce_eco_changed $before]
if {!$joined} {
    mce_eco_reroute $changed [mce_eco_route_report]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    estimate_parasitics -global_routing
    report_worst_slack -min
    report_worst_slack -max
    # The final stage's report, extraction and stream-out start from 6_1_fill.
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    return
}

# Joined: the detailed route of the top's full signal reroute takes about four hours, longer than what is left of
# a session after the two repair sessions, so it runs in a session of its own (flow/mce_top/eco_detail.tcl) that
# reads this session's database: wires removed, guides stored by the incremental global route, and the changed
# cells of both sessions by name. A stop during the detailed route then restarts from here, not from the repair.
mce_eco_write_names [mce_eco_changed_names $before] [mce_eco_result shift_changed.txt]
set changed [concat $changed [mce_eco_read_boxes [mce_eco_result changed.txt]]]
mce_eco_reroute_global $changed [mce_eco_route_report]
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
orfs_write_db [mce_eco_result shift.odb]
