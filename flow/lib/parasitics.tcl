# ============================================================
# parasitics.tcl  layer and wire estimates for placement
# ============================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis at the top (PSM-0021).
# The figures are those of the sign-off command's notes on closing (ASAP7 at 20,000 cells and more).
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
