# ==============================================================
# mce_top_func.sdc  top level, functional mode
# ==============================================================

source /opt/signoff/sdc.tcl

# ---------------- clocks ----------------

set core_period 1000
set link_period 1000
set ports       {0 1 2 3 4 5 6 7}

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is made on the cfg root multiplexer's output, behind the divider register. A generated clock on the
# divider's own output stops the tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins -of_objects [get_nets cfg_root] -filter "direction == output"]

foreach port $ports {
    create_clock -name lnk_clk_$port -period $link_period [get_ports lnk_clk_$port]
}

set_clock_uncertainty -setup [expr {0.03 * $core_period}]     [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * 2 * $core_period}] [get_clocks cfg_clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}]     [get_clocks lnk_clk_*]
set_clock_uncertainty -hold  10                               [all_clocks]

# ---------------- mode ----------------

# Functional mode: the core and cfg roots select core_clk and the divider, and each partition's link root its
# lnk_clk.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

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

# ---------------- port links ----------------

foreach port $ports {
    set link_clock [at_mean_arrival lnk_clk_$port]
    set inputs  [get_ports [list rx${port}_valid rx${port}_data* rx${port}_be* rx${port}_addr* rx${port}_group* \
                                 tx${port}_ready]]
    set outputs [get_ports [list rx${port}_ready tx${port}_valid tx${port}_data* tx${port}_addr* tx${port}_length* \
                                 tx${port}_first_be* tx${port}_last_be* tx${port}_group* tx${port}_sop tx${port}_eop]]
    set_input_delay  {*}$link_clock -max 350 $inputs
    set_input_delay  {*}$link_clock -min 20  $inputs
    set_output_delay {*}$link_clock -max 350 $outputs
    set_output_delay {*}$link_clock -min 20  $outputs
}

# ---------------- fence interface ----------------

set core_clock [at_mean_arrival core_clk]

set fence_inputs  [get_ports {fence_req_valid fence_req_source*}]
set fence_outputs [get_ports {fence_req_ready fence_ack_valid fence_ack_source*}]

set_input_delay  {*}$core_clock -max 650 $fence_inputs
set_input_delay  {*}$core_clock -min 20  $fence_inputs
set_output_delay {*}$core_clock -max 650 $fence_outputs
set_output_delay {*}$core_clock -min 20  $fence_outputs

# ---------------- AXI4-Lite ----------------

set cfg_clock [at_mean_arrival cfg_clk]

set cfg_inputs  [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid
                            cfg_araddr* cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata*
                            cfg_rresp*}]

set_input_delay  {*}$cfg_clock  -max 1000 $cfg_inputs
set_input_delay  {*}$cfg_clock  -min 20   $cfg_inputs
set_output_delay {*}$cfg_clock  -max 1000 $cfg_outputs
set_output_delay {*}$cfg_clock  -min 20   $cfg_outputs
set_output_delay {*}$core_clock -max 500  [get_ports cfg_phase]
set_output_delay {*}$core_clock -min 20   [get_ports cfg_phase]

# ---------------- scan ----------------

set_output_delay {*}$core_clock -max 600 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 20  [get_ports scan_out*]

# The last flop of each chain reaches scan_out only in shift mode, which times that path against scan_clk.
set_false_path -to [get_ports scan_out*]

# Scan data moves only in shift mode. Here the partitions' views relate their scan inputs to the link clocks, so
# every scan input is bounded like an asynchronous input, and the zero input delay gives the bound a start.
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]

# Scan inputs carry no data in this mode, so no hold relation exists.
set_false_path -hold -from [get_ports scan_in*]

# ---------------- resets ----------------

# core_rst_n is asynchronous. It is bounded to its synchronizer's first stage, and the zero input delay gives the
# bound a start.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]

# Asynchronous reset input: no hold relation exists.
set_false_path -hold -from [get_ports core_rst_n]

# Each link reset is asynchronous and is synchronized inside its partition, which keeps 700 ps of the 1 ns.
foreach port $ports {
    set_input_delay -clock lnk_clk_$port 0 [get_ports lnk_rst_n_$port]
}
set_max_delay -ignore_clock_latency 300 -from [get_ports lnk_rst_n_*] -to [get_pins u_port_*/lnk_rst_n]

# Asynchronous reset input: no hold relation exists.
set_false_path -hold -from [get_ports lnk_rst_n_*]

# ---------------- clock crossings ----------------

# The partitions' views time each core_rst_n pin against the link clock as well, at the link request
# synchronizer's first stage. Core and link clocks are asynchronous, so the crossing is bounded at one period
# as inside the partition; without the bound it was timed as a one-cycle path with the top's tree latency,
# and hold repair put delay cells on it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks lnk_clk_*]

# Asynchronous crossing: no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk_*]
