# ============================================================
# spef_per_corner.tcl  worst slack by corner with the SPEF read once and read for each corner
# ============================================================

# Loads a routed level's final database with the slow and fast corners, reads the functional constraints with
# the flow's procedure (flow/lib/timing.tcl), prints the worst hold and setup endpoints at each corner, then
# reads the SPEF again for each corner and prints them again. Run in the flow's session:
#   make mce_port-orfs FLOW_CORES_mce_port=2 \
#     ORFS_TARGETS="run RUN_SCRIPT=runs/probes/spef_per_corner.tcl RUN_LOG_NAME_STEM=probe_spef"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl
set spef $::env(RESULTS_DIR)/6_final.spef
set sdc constraints/$::env(DESIGN_NAME)_func.sdc

proc report_corners {label} {
    foreach corner {slow fast} {
        puts "$label: $corner"
        report_checks -path_delay min -corner $corner -format end -endpoint_path_count 1 -group_path_count 3
        report_checks -path_delay max -corner $corner -format end -group_path_count 1
    }
}

mce_read_constraints $sdc $spef
report_corners "flow procedure"
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_corners "read for each corner"
