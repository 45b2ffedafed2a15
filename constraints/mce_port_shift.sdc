# ==============================================================
# mce_port_shift.sdc  port partition, scan shift mode
# ==============================================================

source /opt/signoff/sdc.tcl

# ---------------- clocks ----------------

set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports core_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  10                           [get_clocks scan_clk]

# ---------------- mode ----------------

# Shift mode: the link root selects core_clk, so scan_clk clocks every register.
set_case_analysis 1 [get_ports test_mode]

# ---------------- drivers and loads ----------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------- derates ----------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------- scan interface ----------------

set scan_clock [at_mean_arrival scan_clk]

# The specification gives the partition 4.5 ns of the scan period on each side.
set_input_delay  {*}$scan_clock -max 4500 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$scan_clock -min 20   [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_clock -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 20   [get_ports scan_out*]

# ---------------- functional ports ----------------

set data_inputs  [get_ports {rx_valid rx_data* rx_be* rx_addr* rx_group* tx_ready ingress_ready bus_* fence_hold fence_wait core_rst_n}]
set data_outputs [get_ports {rx_ready tx_valid tx_data* tx_addr* tx_length* tx_first_be* tx_last_be* tx_group*
                              tx_sop tx_eop ingress_valid ingress_data* ingress_be* ingress_addr* ingress_group*
                              credit_* fence_reply link_reset}]

set_input_delay  {*}$scan_clock -max 4000 $data_inputs
set_input_delay  {*}$scan_clock -min 20   $data_inputs
set_output_delay {*}$scan_clock -max 4000 $data_outputs
set_output_delay {*}$scan_clock -min 20   $data_outputs

# ---------------- resets ----------------

# The link reset pin is asynchronous. It is bounded to its synchronizer's first stage, and 300 ps of the 1 ns
# from the top's pin are left to the top. The zero input delay gives the bound a start.
set_input_delay -clock scan_clk 0 [get_ports lnk_rst_n]
set_max_delay -ignore_clock_latency 700 -from [get_ports lnk_rst_n]

# Asynchronous reset input: no hold relation exists.
set_false_path -hold -from [get_ports lnk_rst_n]
