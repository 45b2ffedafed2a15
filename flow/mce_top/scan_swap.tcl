# ============================================================
# scan_swap.tcl  top level scan flop swap
# ============================================================

source flow/lib/setup.tcl

mce_scan_swap scan_en $::env(MCE_PLAIN_FLOPS)
