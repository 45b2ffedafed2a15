# ==============================================================
# mce_top_flow.sdc  top level, implementation flow
# ==============================================================

source constraints/mce_top_func.sdc

# ---------------- mode ----------------

# The flow leaves scan_en free, so that the shift paths get hold repair. test_mode stays at 0, since shift runs
# on scan_clk at a tenth of the core rate and its multiplexed tree is timed by sign-off's shift mode.
unset_case_analysis [get_ports scan_en]

# ---------------- scan enable ----------------

set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 20  [get_ports scan_en]

# scan_en changes only in shift, whose clock is ten core periods long; the partitions' views add their own
# enable trees to every arc.
set_multicycle_path -setup 10 -from [get_ports scan_en]

# Hold stays at the launch edge.
set_multicycle_path -hold 9 -from [get_ports scan_en]
