# ============================================================
# place_repair.tcl  setup repair and reports after placement
# ============================================================

source flow/lib/setup.tcl

# ---------------- setup repair ----------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement

# Repair buffers from this stage and the resizer before it join no supply until the rules are applied again.
global_connect
estimate_parasitics -placement

# ---------------- reports ----------------

mce_report_cells  $::env(REPORTS_DIR)/3_place_cells.txt
mce_report_timing $::env(REPORTS_DIR)/3_place_timing_slow.txt slow
mce_report_timing $::env(REPORTS_DIR)/3_place_timing_fast.txt fast
