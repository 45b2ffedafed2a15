# ============================================================
# abstract_lef.tcl  LEF abstract of a saved stage's database, for the pin map before the final view
# ============================================================

# MCE_STAGE names the saved database (such as 5_1_grt) and MCE_ABSTRACT_LEF the file written. Pins and power
# straps are fixed at the floorplan, so the abstract of a later stage has the final view's pins and straps.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(MCE_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(MCE_ABSTRACT_LEF)
