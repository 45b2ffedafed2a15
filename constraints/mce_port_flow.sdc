# ==============================================================
# mce_port_flow.sdc  port partition, implementation flow
# ==============================================================

source constraints/mce_port_func.sdc

# ---------------- mode ----------------

# The flow leaves scan_en free, so that the shift paths inside each tree get hold repair. test_mode stays at 0:
# left free, it sends core_clk through each link root multiplexer and times shift hops and lockup latches at the
# core period, which shift never runs at. The shift path from link flops to core flops passes a lockup latch.
unset_case_analysis [get_ports scan_en]

# ---------------- scan enable ----------------

# Shift leaves the tester 40% of the scan clock's period, and the flow keeps the same share of the core period.
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 20  [get_ports scan_en]
