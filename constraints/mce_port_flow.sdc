# ==============================================================
# mce_port_flow.sdc  port partition, implementation flow
# ==============================================================

source constraints/mce_port_func.sdc

# ---------------- mode ----------------

# The flow leaves test_mode and scan_en free, so that core_clk also reaches the link registers and the shift
# paths between both trees get hold repair.
unset_case_analysis [get_ports test_mode]

# See above.
unset_case_analysis [get_ports scan_en]

# ---------------- scan enable ----------------

# Shift leaves the tester 40% of the scan clock's period, and the flow keeps the same share of the core period.
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 20  [get_ports scan_en]
