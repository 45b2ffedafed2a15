# ============================================================
# place_pictures.tcl  layout and congestion pictures, GUI session
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/lib/setup.tcl

# The congestion map needs a global route; nothing is written back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion

mce_save_pictures $::env(MCE_PICTURE_DIR) $::env(DESIGN_NAME)

exit
