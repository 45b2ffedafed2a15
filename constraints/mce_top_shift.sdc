# ==============================================================
# mce_top_shift.sdc  top level, scan shift mode
# ==============================================================

source /opt/signoff/sdc.tcl

# ---------------- clocks ----------------

set scan_period 10000

# In this mode each partition's link root selects its core_clk pin, and the partition's view disables its lnk_clk
# arcs while test_mode is 1. scan_clk is defined on the link clock ports too, so that the views' lnk_clk pins
# stay clocked: unclocked, they would leave every link input without a clocked check. No path is timed from them.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk lnk_clk_*}]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  10                           [get_clocks scan_clk]

# ---------------- mode ----------------

# Shift mode: scan_clk drives the core and cfg roots, each partition's core_clk pin and, through the partition's
# link root, its link registers.
set_case_analysis 1 [get_ports test_mode]

# ---------------- drivers and loads ----------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The partitions' timing views give their input pins no transition limit, so neither the flow's repair nor the
# slew check saw the top's long nets into them: on the release run's top the drain's bus nets reached the
# partitions with transitions up to 1.62 ns at SS (577 of 3,208 partition inputs over 320 ps), and the delay
# cell behind such a pin then took 626 ps where the view's setup arc counts a sharp edge (run record "Flat timing
# against the partition's Liberty view, func SS"). Every pin is held to the standard cells' own limit.
set_max_transition 320 [current_design]

# ---------------- derates ----------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so their delays and their input setup and hold checks take 10%. A
# -cell_delay derate leaves the library's checks at 50 ps.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# ---------------- scan interface ----------------

set scan_clock [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clock -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$scan_clock -min 20   [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 20   [get_ports scan_out*]

# ---------------- functional ports ----------------

set data_inputs  [get_ports {fence_req_valid fence_req_source* cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata*
                             cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready rx*_valid rx*_data*
                             rx*_be* rx*_addr* rx*_group* tx*_ready}]
set data_outputs [get_ports {fence_req_ready fence_ack_valid fence_ack_source* cfg_awready cfg_wready cfg_bvalid
                             cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_phase rx*_ready tx*_valid
                             tx*_data* tx*_addr* tx*_length* tx*_first_be* tx*_last_be* tx*_group* tx*_sop
                             tx*_eop}]

set_input_delay  {*}$scan_clock -max 4000 $data_inputs
set_input_delay  {*}$scan_clock -min 20   $data_inputs
set_output_delay {*}$scan_clock -max 4000 $data_outputs
set_output_delay {*}$scan_clock -min 20   $data_outputs

# ---------------- resets ----------------

# core_rst_n is asynchronous. It is bounded to its synchronizer's first stage, and the zero input delay gives the
# bound a start.
set_input_delay -clock scan_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]

# Asynchronous reset input: no hold relation exists.
set_false_path -hold -from [get_ports core_rst_n]

# Each link reset is asynchronous and is synchronized inside its partition, which keeps 700 ps of the 1 ns.
set_input_delay -clock scan_clk 0 [get_ports lnk_rst_n_*]
set_max_delay -ignore_clock_latency 300 -from [get_ports lnk_rst_n_*] -to [get_pins u_port_*/lnk_rst_n]

# Asynchronous reset input: no hold relation exists.
set_false_path -hold -from [get_ports lnk_rst_n_*]
