# ============================================================
# clock.tcl  timing repair after the clock tree
# ============================================================

source flow/lib/setup.tcl

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MCE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
