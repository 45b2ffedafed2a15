# ============================================================
# eco_detail.tcl  top: the joined ECO's detailed route, in a session of its own
# ============================================================

# Reads the shift session's database (flow/mce_top/eco_shift.tcl): every signal net's wires removed and its guide
# stored by that session's global route, and the cells that either ECO session changed, by name, for the reach
# of a retry after a stop on a pin without an access point (mce_eco_reroute_detail, flow/lib/eco_route.tcl).
# Routes, places the fillers and writes 6_1_fill, from which the final report, extraction and stream-out start.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib/eco_route.tcl
read_db [mce_eco_result shift.odb]

set changed [concat [mce_eco_read_boxes [mce_eco_result changed.txt]] \
                 [mce_eco_read_boxes [mce_eco_result shift_changed.txt]]]
# With no changed cell the shift session kept every wire (mce_eco_reroute_global), and nothing is routed.
if {[llength $changed] == 0} {
    utl::info FLW 975 "eco: no changed cell read back; wires kept"
} else {
    mce_eco_reroute_detail $changed [mce_eco_route_report]
}
# The flow's own detailed route stage checks antennas after its route; this route is checked the same way. A
# violation is reported here and judged by sign-off; no repair is tried (the repair's second detailed route on a
# routed top is the incremental route that stops on DRT-1231).
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log]
utl::info FLW 976 "eco: $antennas antenna violations after the reroute (eco_antenna.log)"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
