# ============================================================
# clock_grt.tcl  trunk taps balanced again on the global route
# ============================================================

# The taps were balanced at the tree stage on placement estimates. On the first global route of the designed
# tree the partitions' core_clk pins spread from 283.7 to 347.1 ps (2.8 ps apart at the tree stage) and the core
# registers over 114.2 ps: the trunk's long wires, routed with detours on M4 to M6, are slower than their
# estimates, and the farther from the root the more. Each tap's delay chain is sized again here on the global
# route's parasitics, in the setup stage's incremental routing session, so that the changed nets are routed
# before setup is repaired. Arrivals are nominal, as at the tree stage; the caller reads the constraints again.
source flow/mce_top/clock_trunk.tcl

set ::mce_balance_parasitics global_routing
set_propagated_clock [all_clocks]
unset_timing_derate
set taps [mce_collect_taps [[ord::get_db_block] findNet $::env(MCE_ROOT_NET)] $::env(MCE_PORT_CLOCK_TABLE)]
mce_report_taps $taps 0.0 $::env(REPORTS_DIR)/5_1_clock_taps_before.txt
lassign [mce_balance_taps $taps $::env(MCE_TRUNK_PASSES)] target taps

# New chain buffers stand beside their chains' first buffers until the legalizer places them.
detailed_placement {*}$::env(MCE_DETAIL_PLACEMENT_ARGS)
lassign [mce_balance_taps $taps 2] target taps
detailed_placement {*}$::env(MCE_DETAIL_PLACEMENT_ARGS)
mce_report_taps $taps $target $::env(REPORTS_DIR)/5_1_clock_taps.txt
utl::info FLW 979 [format "clock: taps balanced on the global route on %.1f ps, table in %s" $target \
    $::env(REPORTS_DIR)/5_1_clock_taps.txt]

# ---------------- cfg_clk port registers ----------------

# The port registers' delay chains of the tree stage (flow/mce_top/clock.tcl) came from placement estimates, and
# the cfg leaves are slower on the global route. Registers still early get more chain buffers here. The nets that
# the balance changed are routed first. The global route's estimate keeps them marked as changed, and insert_buffer
# then stops on EST-0104 (inconsistent parasitics state): the placement estimate clears the marks.
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
mce_delay_port_registers cfg_clk \
    [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}] \
    [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}] \
    $::env(MCE_PORT_CLOCK_EARLY) $::env(MCE_PORT_CLOCK_LAND) $::env(MCE_CHAIN_SLOW_BUFFER) 27.0 cfg_port_delay_grt
detailed_placement {*}$::env(MCE_DETAIL_PLACEMENT_ARGS)

# ---------------- cfg tree in shift ----------------

# The cfg tree is delayed in shift until its registers land with the core registers (flow/mce_top/clock_shift.tcl),
# on the balanced trunk. The caller reads the constraints again.
source flow/mce_top/clock_shift.tcl
mce_align_cfg_shift $::env(MCE_SCAN_CLOCK_PORT) $::env(MCE_TEST_MODE_PORT) $::env(MCE_CFG_ROOT_NET) cfg_clk \
    $::env(MCE_ROOT_NET) $::env(MCE_CHAIN_SLOW_BUFFER) $::env(MCE_CFG_SHIFT_LIMIT)
detailed_placement {*}$::env(MCE_DETAIL_PLACEMENT_ARGS)
