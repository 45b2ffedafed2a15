# ============================================================
# hold.tcl  hold repair in one mode and corner after the tree
# ============================================================

# Each session loads one mode's constraints and, where MCE_HOLD_CORNER names one, that corner's libraries
# alone. With both corners loaded a divided clock takes the slow corner's latency up to its divider at the fast
# corner too, which at the top asked for 557 ps of hold on cfg_clk paths that no single corner has. In shift,
# scan_clk reaches the link flops through each link root multiplexer, later than the core flops, and capture
# with scan_en low times the paths between the former domains as one clock.
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(MCE_HOLD_CORNER) eq "all"} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
} else {
    foreach library $::env([string toupper $::env(MCE_HOLD_CORNER)]_LIB_FILES) {
        read_liberty $library
    }
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_$::env(MCE_HOLD_MODE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# MCE_HOLD_SKIP_CLOCKS names clocks (comma-separated) whose paths this session leaves to a later one, such as a
# divided clock in a session with both corners loaded.
if {[info exists ::env(MCE_HOLD_SKIP_CLOCKS)] && $::env(MCE_HOLD_SKIP_CLOCKS) ne ""} {
    foreach clock [split $::env(MCE_HOLD_SKIP_CLOCKS) ,] {
        set_false_path -hold -from [get_clocks $clock]
        set_false_path -hold -to   [get_clocks $clock]
    }
    report_worst_slack -min
}

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
