# ============================================================
# config.mk  top level flow settings
# ============================================================

# ---------------- design ----------------

export PLATFORM           = asap7
export DESIGN_NAME        = mce_top
export DESIGN_NICKNAME    = mce_top

# The partition is a hardened block here: its ports come from its timing view, since its RTL would hand the
# black box a parameter that the view lacks.
export VERILOG_FILES      = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE           = constraints/mce_top_flow.sdc
export MCE_SDC_FILE       = constraints/mce_top_flow.sdc

# ---------------- macros ----------------

MCE_PORT_VIEWS  = build/flow/mce_port/abstract
MCE_SRAM_LEFS   = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
MCE_SRAM_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

export ADDITIONAL_LEFS = $(MCE_SRAM_LEFS) $(MCE_PORT_VIEWS)/mce_port.lef
export ADDITIONAL_LIBS = $(MCE_SRAM_LIBS) $(MCE_PORT_VIEWS)/mce_port_slow.lib
# The stream-out merges the routed partition's layout into the top's.
export ADDITIONAL_GDS  = build/flow/mce_port/results/6_final.gds

# ---------------- libraries ----------------

# LVT first gives the flops and clock buffers. SLVT is held under 28% of the cells.
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
# The SRAMs have one typical view, used at both corners with the SDC's 10% derate.
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(MCE_SRAM_LIBS) $(MCE_PORT_VIEWS)/mce_port_slow.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(MCE_SRAM_LIBS) $(MCE_PORT_VIEWS)/mce_port_fast.lib
export LAYER_PARASITICS_FILE = flow/lib/parasitics.tcl

# ---------------- synthesis ----------------

export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MEMORY_MAX_BITS  = 16384

# ---------------- floorplan ----------------

export MCE_UTILIZATION   = 52
export MCE_ASPECT        = 1.5
export MCE_CORE_MARGIN   = 2.16
export MCE_MAX_CHANNEL   = 12.0
# Core at the RTL freeze (width and height, um), inside the specification's die area goal
export MCE_FROZEN_CORE   = 390.528 260.82
export MCE_FENCE_REACH   = 20.0

# The channel between a bank's two data SRAMs carries both SRAMs' 1,040 signal pins out on M3, M5 and M7.
export MCE_SRAM_CHANNEL  = 20.0

# Cells keep this far from each SRAM's pin edge (halo included).
export MCE_SRAM_PIN_KEEPOUT = 2.16
# Width (um) of the M2 and M3 routing obstruction beside each SRAM pin edge (flow/mce_top/edge_obstructions.tcl)
export MCE_SRAM_PIN_STRIP = 0.144

# Eight rows beside each die edge, outside the partitions' 1.08 um row halo, hold the link ports' buffers.
export MCE_EDGE_BAND     = 3.24

# The cfg_clk divider's output is a clock, and scan_clk replaces it in shift, so it is not a scan flop.
export MCE_PLAIN_FLOPS   = u_clock_reset.divider_q*

export PRE_FLOORPLAN_TCL   = flow/mce_top/floorplan.tcl
export FOOTPRINT_TCL       = flow/mce_top/pins.tcl
export POST_FLOORPLAN_TCL  = flow/mce_top/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/mce_top/macros.tcl
# Each row that an SRAM pin keep-out crosses gets a well tap at its inner edge, since the filler step leaves the
# keep-out empty.
export POST_TAPCELL_TCL    = flow/mce_top/keepout_taps.tcl
export PDN_TCL             = flow/mce_top/pdn.tcl
# The grid lifts the SRAMs' halos for pdngen, and this puts them back.
export POST_PDN_TCL        = flow/mce_top/pdn_post.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# The clock nets route on M5 to M7. On M4 and up, the trunk's first rail net (core_trunk_2_y) wound through the
# spine's congested logic on M4 and M5 (138 um of wire for a 54 um half perimeter) and took 120 ps where the
# tree stage estimated 35, which put every partition pin 50 to 90 ps late. A trial global route with the clock on
# M5 and up converged with no overflow and brought the trunk's nodes within 15 to 30 ps of their estimates.
export MIN_CLK_ROUTING_LAYER = M5
# Layers of the trunk's wire rule (flow/mce_top/clock_trunk.tcl), read in the tree stage
export MCE_TRUNK_LAYERS      = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# ---------------- placement ----------------

export PLACE_DENSITY_LB_ADDON = 0.20

# Repair buffers on nets that cross a partition land inside its outline, up to 40 um from the nearest row.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {1000 200}
# The global route step clears the placement variables, so its repair hook reads this copy.
export MCE_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)

# The placement improver moved cells off the die beside the mid-spine SRAMs (DPL-0314 and DPL-0033, 3,091 cells
# up to 115 um outside), so the top keeps the legalizer's result.
export ENABLE_DPO             = 0
export PRE_GLOBAL_PLACE_TCL   = flow/mce_top/fence_place.tcl
export POST_GLOBAL_PLACE_TCL  = flow/mce_top/scan_stitch.tcl
export MCE_SCAN_CHAINS        = 8
export PRE_DETAIL_PLACE_TCL   = flow/mce_top/release_bands.tcl
export POST_DETAIL_PLACE_TCL  = flow/lib/place_repair.tcl

# The trial global route after placement is capped at five rip-up passes, about two minutes each here, so
# its overflow reads higher than a full route's.
export MCE_ROUTE_ITERATIONS   = 5

# ---------------- clock tree ----------------

# The tree builder builds only the sink groups' subtrees and the cfg tree (clock_tree.tcl adds -clk_nets); the
# trunk from the fixed root to the groups and partition pins is built after it (clock_trunk.tcl).
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
                                -repair_clock_nets -no_insertion_delay -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair on the first tree ran over an hour at 88,000 cells without passing -101 ps, so the tree session
# repairs nothing. Hold is repaired after it, one corner a session (flow.mk).
export MCE_CTS_SETUP_REPAIR   = 0
export MCE_CTS_HOLD_REPAIR    = 0
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_CTS_TCL            = flow/mce_top/clock_tree.tcl
export POST_CTS_TCL           = flow/mce_top/clock.tcl

# Root cells: both root multiplexers, the gates on their inputs, the cfg_clk divider, its buffer and the cfg
# tree's first buffer, fixed beside the core_clk pin. The trunk's first cells and the root cells are SLVT.
export MCE_CORE_CLOCK_PORT    = core_clk
export MCE_ROOT_NET           = core_root
export MCE_ROOT_FLOPS         = u_clock_reset.divider_q*
export MCE_ROOT_BUFFER        = BUFx6f_ASAP7_75t_SL
export MCE_CFG_ROOT_BUFFER    = BUFx12f_ASAP7_75t_SL
# Input buffer of test_mode, which the flow's port buffering skips as a constant
export MCE_TEST_MODE_BUFFER   = BUFx4_ASAP7_75t_R
# In shift the cfg tree is delayed at its root multiplexer's test input until its registers land with the core
# registers (flow/mce_top/clock_shift.tcl), by at most MCE_CFG_SHIFT_LIMIT chain buffers.
export MCE_TEST_MODE_PORT     = test_mode
export MCE_SCAN_CLOCK_PORT    = scan_clk
export MCE_CFG_ROOT_NET       = cfg_root
export MCE_CFG_SHIFT_LIMIT    = 24
# Root multiplexers whose test inputs are joined to their ports after the tree
export MCE_TEST_MUXES         = core_root cfg_root
# Root cells resized: pattern and cell, MUX for both root multiplexers (AO21x1 to AO21x2)
export MCE_ROOT_SIZES         = u_clock_reset.divider_q* DFFHQNx3_ASAP7_75t_SL MUX AO21x2_ASAP7_75t_SL

# Sink groups: grid cell (um, x and y) over the spine, and clock gates apart from registers, binned by their
# register count. A gate copy for each grid cell that holds MCE_GATE_MIN_SINKS of its registers. Gates in the
# first bin drive their registers without a tree.
# With a tree below each copy (up to 630 registers), a gate clocked about 220 ps before the registers that
# launch its enable, and the enables missed setup by up to 327.7 ps at global route: a copy now drives at most
# MCE_GATE_MAX_SINKS registers itself, so it clocks one gate's delay before them, as an LVT ICGx4 (the RTL's
# ICGx2 in RVT took 90 ps of setup behind a slow enable). On the release run's routed top, four copies of 22 to 24
# registers each, sized up to ICGx8DC by repair, gave 35 register clock pins over sign-off's 60 ps clock-pin slew
# limit at TT, so a copy takes at most 20.
export MCE_CLOCK_GROUP_SIZE   = 50 41
export MCE_CLOCK_GROUP_BUFFER = BUFx12f_ASAP7_75t_L
export MCE_GATE_BINS          = 24 48 128
export MCE_GATE_MIN_SINKS     = 32
export MCE_GATE_MAX_SINKS     = 20
export MCE_GATE_MASTER        = ICGx4_ASAP7_75t_L
# Registers on the core_clk port paths (the fence unit's by the north strip, cfg_phase by the south one): one
# group of each kind, on one tap, so that their clock paths scale alike over the corners.
export MCE_PORT_FLOPS         = u_clock_reset.cfg_phase* u_fence.capture_valid* u_fence.fence_req_ready* \
                                u_fence.fence_ack_* u_fence.u_capture_gate.*

# Trunk inverters about MCE_TRUNK_STEP um apart. Each tap hangs on its trunk node through a delay chain of its own
# and a tap buffer, or a tap inverter on an inverted node. The chain's slower buffers set the remainder below one
# stage.
export MCE_TRUNK_BUFFER       = INVx8_ASAP7_75t_SL
export MCE_TRUNK_BRANCH_BUFFER = INVx13_ASAP7_75t_SL
export MCE_TRUNK_STEP         = 50
export MCE_CHAIN_BUFFER       = BUFx2_ASAP7_75t_L
export MCE_CHAIN_SLOW_BUFFER  = BUFx2_ASAP7_75t_R
export MCE_FEED_BUFFER        = BUFx4f_ASAP7_75t_SL
export MCE_TAP_BUFFER         = BUFx12f_ASAP7_75t_SL
export MCE_TAP_INVERTER       = INVx8_ASAP7_75t_SL
export MCE_TRUNK_PASSES       = 6
# The partition's core register latency from its pin, written beside its views
export MCE_PORT_CLOCK_TABLE   = $(MCE_PORT_VIEWS)/mce_port_clock_slow.txt
export HOLD_SLACK_MARGIN      = 5

# Setup repair after the tree works on the worst tenth of the endpoints: all 1,474 took over an hour at 88,000
# cells, and global route repairs again.
export TNS_END_PERCENT        = 10
# The setup stage on the global route first sizes the trunk taps' delay chains again on its parasitics.
export MCE_GRT_CLOCK_TCL      = flow/mce_top/clock_grt.tcl
export SETUP_SLACK_MARGIN     = 0

# Slew and capacitance repair keeps a tenth in hand: the scan enable tree ended 1 ps over the 320 ps limit.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# ---------------- reports ----------------

export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY     = fakeram.*

# ---------------- routing ----------------

# M5 to M7 carry no standard cell pins and run over the SRAMs, so they keep less in reserve: with 0.15 there the
# trial route after placement left 352 overflow, 255 gcells over bank 0's inner SRAM; with 0.05, 71 and 65.
export PRE_GLOBAL_ROUTE_TCL  = flow/lib/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = flow/lib/grt_repair.tcl
# The full route on the second tree ended its 30 rip-up passes with 17 overflow (10 threads), each one track over
# on a horizontal layer (M2 7, M4 5, M6 5) in scattered gcells, with the vertical layers clear: the horizontal
# layers keep less in reserve (M2 0.35, M4 0.10, M6 0), and the router gets 60 passes.
export MCE_LAYER_ADJUSTMENTS = M2 0.35 M3 0.35 M4 0.10 M5 0.05 M6 0 M7 0.05
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
# The detailed route stops after 22 passes (numbered 0 to 21). On the current RTL at 12 threads it reached one
# violation by its 19th pass and kept that one through pass 41, each late pass taking up to five minutes; the ECO
# stage routes every signal net again (MCE_ECO_REROUTE = all), so the first route's last markers do not reach the
# layout.
export DETAILED_ROUTE_END_ITERATION = 22
