# ============================================================
# scan_swap.tcl  port partition scan flop swap
# ============================================================

source flow/lib/setup.tcl

mce_scan_swap scan_en
