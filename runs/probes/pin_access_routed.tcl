# runs/probes/pin_access_routed.tcl  probe of the run record "Top router markers at abstract edges, and pin access
# probes": pin access on a routed top with every wire kept. Run in an ORFS session of the top, e.g.
#   make -f flow/flow.mk mce_top-orfs ORFS_TARGETS="run RUN_SCRIPT=runs/probes/pin_access_routed.tcl RUN_LOG_NAME_STEM=probe_pa NUM_CORES=2"
# It reads RESULTS_DIR/6_final.odb and changes no file.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
remove_fillers
set start [clock seconds]
if {[catch {pin_access -verbose 1} message]} {
    puts "PROBE pin_access stopped: $message after [expr {[clock seconds] - $start}] s"
} else {
    puts "PROBE pin_access ended without error after [expr {[clock seconds] - $start}] s"
}
exit
