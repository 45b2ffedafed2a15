# ============================================================
# lef.tcl  abstract LEF of a routed level
# ============================================================

read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(MCE_LEF)
