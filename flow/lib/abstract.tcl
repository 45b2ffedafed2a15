# ============================================================
# abstract.tcl  partition timing view and LEF for one corner
# ============================================================

set corner $::env(MCE_VIEW_CORNER)
set stage  $::env(MCE_ABSTRACT_STAGE)
set views  $::env(MCE_VIEW_DIR)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# Before the partition has its tree, the view would count every unbuffered clock net into its clock tree paths
# (over 1.6 ns). A trial tree is built once, in the first session, and kept beside the views.
set source  $::env(RESULTS_DIR)/$stage.odb
set trial   $views/${stage}_trial_tree.odb
set built   [expr {[string index $stage 0] >= 4}]
set reuse   [expr {!$built && [file exists $trial] && [file mtime $trial] > [file mtime $source]}]
if {$reuse} {
    read_db $trial
} else {
    read_db $source
}
source $::env(LAYER_PARASITICS_FILE)

# ---------------- constraints ----------------

# The view is written from the functional constraints without port drivers, because write_timing_model counts a
# driver into every arc. scan_en is left free so that the scan pins keep their arcs.
set ::mce_timing_view 1
set sdc constraints/$::env(DESIGN_NAME)_func.sdc

# ---------------- trial tree ----------------

if {!$built && !$reuse} {
    read_sdc $sdc
    set_dont_use $::env(DONT_USE_CELLS)
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)
    detailed_placement
    write_db $trial
}

# Budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# ---------------- parasitics ----------------

if {[string index $stage 0] >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ---------------- views ----------------

# write_timing_model would count the source latency into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
