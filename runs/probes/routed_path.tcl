# ============================================================
# routed_path.tcl  one routed path, timed from extraction and from global route estimates
# ============================================================

# Loads a level's routed final database with the slow corner alone and its functional constraints, and prints
# the worst SS setup path into each pin of MCE_PROBE_TO (space separated, full clock paths, with slews,
# capacitances and fanouts): first from the final SPEF, then from a fresh global route's estimates (the flow's
# layer adjustments, estimate_parasitics -global_routing) on the same netlist and placement. Nothing is
# written. Run:
#   MCE_PROBE_TO='u_drain.bus_data\[6\]$_DFF_P_/D' make mce_top-orfs FLOW_CORES_mce_top=3 \
#     ORFS_TARGETS="run RUN_SCRIPT=runs/probes/routed_path.tcl RUN_LOG_NAME_STEM=probe_routed_path"
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/timing.tcl
mce_read_corner slow
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl

proc show {label} {
    foreach to $::env(MCE_PROBE_TO) {
        set pin [sta::find_pin $to]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 998 "probe: no pin $to"
        }
        puts "probe: ---- $label: $to"
        report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
}

mce_read_constraints constraints/$::env(DESIGN_NAME)_func.sdc $::env(RESULTS_DIR)/6_final.spef
show extraction
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
estimate_parasitics -global_routing
show estimates
