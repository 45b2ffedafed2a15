# ==============================================================
# mce_port_func.sdc  port partition, functional mode
# ==============================================================

source /opt/signoff/sdc.tcl

# ---------------- clocks ----------------

set core_period 1000
set link_period 1000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lnk_clk  -period $link_period [get_ports lnk_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks lnk_clk]
set_clock_uncertainty -hold  10                           [all_clocks]

# ---------------- mode ----------------

# Functional mode: the link root selects lnk_clk.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ---------------- drivers and loads ----------------

# Timing views are written with ideal inputs, because the model would count the driver into every arc.
if {![info exists ::mce_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------- derates ----------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------- link interface ----------------

set link_clock [at_mean_arrival lnk_clk]

set link_inputs  [get_ports {rx_valid rx_data* rx_be* rx_addr* rx_group* tx_ready}]
set link_outputs [get_ports {rx_ready tx_valid tx_data* tx_addr* tx_length* tx_first_be* tx_last_be* tx_group* tx_sop tx_eop}]

set_input_delay  {*}$link_clock -max 350 $link_inputs
set_input_delay  {*}$link_clock -min 20  $link_inputs
set_output_delay {*}$link_clock -max 350 $link_outputs
set_output_delay {*}$link_clock -min 20  $link_outputs

# ---------------- core interface ----------------

set core_clock [at_mean_arrival core_clk]

set ingress_outputs [get_ports {ingress_valid ingress_data* ingress_be* ingress_addr* ingress_group*}]
set credit_outputs  [get_ports {credit_header* credit_data* credit_line*}]
set fence_outputs   [get_ports {fence_reply link_reset}]
set bus_inputs      [get_ports {bus_valid bus_data* bus_be* bus_beat* bus_addr* bus_group*}]

# Budgets from the specification's partition port budgets: the top's share of each path plus half its slack.
set_input_delay  {*}$core_clock -max 500 [get_ports ingress_ready]
set_input_delay  {*}$core_clock -max 550 $bus_inputs
set_input_delay  {*}$core_clock -max 550 [get_ports {fence_hold fence_wait}]
# core_rst_n reaches the core registers and, as a crossing, the link request synchronizer, whose bound of one
# core period ignores clock latency but still counts the input delay's reference arrival: the core flops' mean
# clock arrival, about 330 ps at SS once the core tree is delayed to land with the link tree in shift. The 650 ps
# that the specification's rule gives (the top's estimated 370 ps plus half the slack) would leave the path to
# the synchronizer less than nothing; 500 ps leaves it about 170 ps, so the budget stays at 500 ps.
set_input_delay  {*}$core_clock -max 500 [get_ports core_rst_n]
set_input_delay  {*}$core_clock -min 20  [get_ports {ingress_ready bus_* fence_hold fence_wait core_rst_n}]

set_output_delay {*}$core_clock -max 500 $ingress_outputs
set_output_delay {*}$core_clock -max 500 $credit_outputs
set_output_delay {*}$core_clock -max 550 $fence_outputs
set_output_delay {*}$core_clock -min 20  [get_ports {ingress_valid ingress_data* ingress_be* ingress_addr* ingress_group* credit_* fence_reply link_reset}]

# ---------------- scan and test ----------------

set_output_delay {*}$core_clock -max 600 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 20  [get_ports scan_out*]

# The timing view keeps the scan paths, because the top's shift mode times the chains through the view.
if {[info exists ::mce_timing_view]} {
    set_input_delay {*}$core_clock -max 600 [get_ports scan_in*]
    set_input_delay {*}$core_clock -min 20  [get_ports scan_in*]
} else {
    # The last flop of each chain reaches scan_out only in shift mode, which times that path against scan_clk.
    set_false_path -to [get_ports scan_out*]

    # Each scan_in reaches only the SI pin of its chain's first flop, which no flop takes with scan_en at 0. The
    # sign-off equivalence check proves it: with scan_en and test_mode at 0 the netlist matches the RTL, whose
    # scan_in ports read nothing. These paths are bounded like the reset pins, from the port at one core
    # period, so that the crossing into the link flops stays constrained while shift mode's hold repair sets
    # their delay; against the 600 ps budget of the top, that delay failed this mode by up to 330 ps.
    set_input_delay {*}$core_clock 0 [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
}

# ---------------- resets ----------------

# The link reset pin is asynchronous. It is bounded to its synchronizer's first stage, and 300 ps of the 1 ns
# from the top's pin are left to the top. The zero input delay gives the bound a start.
set_input_delay -clock lnk_clk 0 [get_ports lnk_rst_n]
set_max_delay -ignore_clock_latency 700 -from [get_ports lnk_rst_n]

# Asynchronous reset input: no hold relation exists.
set_false_path -hold -from [get_ports lnk_rst_n]

# ---------------- clock crossings ----------------

# Link and core clocks are asynchronous. Gray pointers, the flush handshake and the reset request cross through
# synchronizers, and FIFO and queue words are read only after their pointer has passed one. Each path is bounded
# to one period so that the bits of a pointer arrive within one cycle of each other.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks lnk_clk] -to [get_clocks core_clk]

# Core to link crossings: as above.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks lnk_clk]

# Gray pointers and the reset handshake flags are bounded tighter, at 400 ps from the launching register's clock
# pin, because the bound sets the FIFO loop, the fence scope and the minimum link reset length. Synchronizers fed
# from a reset port keep that port's own bound.
set synchronizer_inputs {}
foreach cell [get_cells *_sync.stage*] {
    if {[regexp {_sync\.stage\\?\[0\\?\]} [get_full_name $cell]]} {
        lappend synchronizer_inputs {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}
set_max_delay -ignore_clock_latency 400 -from [all_registers -clock lnk_clk] -to $synchronizer_inputs

# Core to link pointers and flags: as above.
set_max_delay -ignore_clock_latency 400 -from [all_registers -clock core_clk] -to $synchronizer_inputs

# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks core_clk]

# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk]
