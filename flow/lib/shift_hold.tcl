# ============================================================
# shift_hold.tcl  hold repair in the shift mode after the tree
# ============================================================

# The flow's constraints time the functional mode. In shift, scan_clk reaches the link flops through each link
# root multiplexer, later than the core flops, and capture with scan_en low then times the paths between the
# former domains as one clock. This session repairs hold in the shift mode on the built tree.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
