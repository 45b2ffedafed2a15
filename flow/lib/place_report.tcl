# ============================================================
# place_report.tcl  trial global route of a placed level
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The route is a trial on the placed database for its congestion figures; nothing is written back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(MCE_PICTURE_DIR)/3_place_congestion.rpt
