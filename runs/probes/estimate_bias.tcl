# ============================================================
# estimate_bias.tcl  global route estimates against extraction on one routed netlist
# ============================================================

# Loads a level's routed final database with the slow corner alone and its functional constraints, and writes
# each endpoint's worst setup slack twice on the same netlist and placement: from the final SPEF, and from a
# fresh global route's parasitic estimates (the flow's layer adjustments, estimate_parasitics -global_routing).
# Out: MCE_PROBE_OUT/{spef,grt}.txt. Run:
#   make mce_port-orfs FLOW_CORES_mce_port=4 \
#     ORFS_TARGETS="run RUN_SCRIPT=runs/probes/estimate_bias.tcl RUN_LOG_NAME_STEM=probe_estimate"
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/timing.tcl
mce_read_corner slow
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl
set out $::env(MCE_PROBE_OUT)
file mkdir $out

proc write_ends {file} {
    set stream [open $file w]
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        puts $stream "[get_full_name [get_property $end endpoint]] [format %.2f [get_property $end slack]]"
    }
    close $stream
}

mce_read_constraints constraints/$::env(DESIGN_NAME)_func.sdc $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
write_ends $out/spef.txt

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
estimate_parasitics -global_routing
report_worst_slack -max
write_ends $out/grt.txt
