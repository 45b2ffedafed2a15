# ==============================================================
# flat_tight_func.sdc  functional SDC with a planted setup miss
# ==============================================================

source constraints/mce_top_func.sdc

# deliberate fault: 1.5 ns of setup uncertainty on a 1 ns core clock leaves every core path negative
set_clock_uncertainty -setup 1500 [get_clocks core_clk]
