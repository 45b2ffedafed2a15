# ============================================================
# place_report.tcl  trial global route, congestion and pictures
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/lib/setup.tcl

set directory $::env(MCE_PICTURE_DIR)
file mkdir $directory

# ---------------- trial route ----------------

# The route is a trial on the placed database, for the congestion figures and map only, and nothing is written
# back. Its rip-up passes are capped at MCE_ROUTE_ITERATIONS, because an uncapped route of the top was still
# removing overflow after 38 minutes, so the overflow it leaves is an upper bound. Clock nets are left out,
# since their trees are not built yet. The layer adjustments are the global route's own.
source flow/lib/fastroute.tcl
global_route -allow_congestion -verbose \
    -congestion_iterations  $::env(MCE_ROUTE_ITERATIONS) \
    -skip_large_fanout_nets 500 \
    -congestion_report_file $directory/3_place_congestion.rpt

# ---------------- reports ----------------

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $directory/3_place_congestion_map.csv
mce_report_column_usage $directory/3_place_congestion_map.csv $directory/3_place_congestion_columns.txt
mce_save_pictures $directory $::env(DESIGN_NAME)

exit
