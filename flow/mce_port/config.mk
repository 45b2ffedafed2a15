# ============================================================
# config.mk  port partition flow settings
# ============================================================

# ---------------- design ----------------

export PLATFORM           = asap7
export DESIGN_NAME        = mce_port
export DESIGN_NICKNAME    = mce_port

export VERILOG_FILES      = $(filter-out rtl/common/mce_sram_%,$(sort $(wildcard rtl/common/*.sv))) \
                            $(sort $(wildcard rtl/port/*.sv))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE           = constraints/mce_port_flow.sdc
export MCE_SDC_FILE       = constraints/mce_port_flow.sdc

# ---------------- libraries ----------------

# LVT first gives the flops and clock buffers. SLVT is held under 28% of the cells.
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/lib/parasitics.tcl

# ---------------- synthesis ----------------

# The stock adder map and ABC's script in synth leave 1 GHz out of reach at this size.
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MEMORY_MAX_BITS  = 16384

# ---------------- floorplan ----------------

# The partition's width follows from the top: four partitions and five channels span the top's core, which is
# 3:2 and holds eight outlines plus the top's cells and macros at 52%. MCE_TOP_AREA is the top's synthesized cell
# area, 11,336 um2 (yosys's chip area of mce_top less the Liberty areas of its partitions and SRAMs), plus what
# the scan swap adds to its 16,686 scan flops, 1,216 um2, plus the LEF outlines of its twelve SRAMs, 6,927 um2.
# Redo it when the top's RTL changes. Narrow channels leave the height to the spine, which carries the buses.
export MCE_UTILIZATION     = 58
export MCE_TOP_UTILIZATION = 52
export MCE_TOP_AREA        = 19479
export MCE_TOP_ASPECT      = 1.5
export MCE_CHANNEL         = 2.16
export MCE_CORE_MARGIN     = 0.54
# Outline at the RTL freeze (die width and height, um), the specification's die area goal
export MCE_FROZEN_OUTLINE  = 94.176 85.32

export PRE_FLOORPLAN_TCL  = flow/mce_port/floorplan.tcl
export FOOTPRINT_TCL      = flow/mce_port/pins.tcl
export POST_FLOORPLAN_TCL = flow/mce_port/scan_swap.tcl
export PDN_TCL            = flow/mce_port/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ---------------- placement ----------------

export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = flow/mce_port/scan_stitch.tcl
export MCE_SCAN_CHAINS        = 4
export POST_DETAIL_PLACE_TCL  = flow/lib/place_repair.tcl

# The trial global route after placement keeps the router's stock number of rip-up passes.
export MCE_ROUTE_ITERATIONS   = 50

# ---------------- clock tree ----------------

# A BUFx12 tree on M5 and above keeps the insertion near the link target of 350 ps.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export MCE_CTS_SETUP_REPAIR   = 1
export MCE_CTS_HOLD_REPAIR    = 1
# Root multiplexers whose test inputs are joined to their ports after the tree.
export MCE_TEST_MUXES         = lnk_root
export POST_CTS_TCL           = flow/lib/clock.tcl
# In shift, scan_clk reaches the link flops through the test path and the link tree, and the core flops through
# the core tree: buffers at the core tree's root make the two land together (plan, clocks and modes).
export MCE_CORE_DELAY_CELL    = BUFx6f_ASAP7_75t_L
export MCE_CORE_CLOCK_PORT    = core_clk
export MCE_TEST_MODE_PORT     = test_mode

# Hold is repaired with both corners loaded, where the fast corner reads up to 9.8 ps better than sign-off's
# fast-corner session on the endpoints within 40 ps of a miss (second pass, routed), and flat timing reads hold
# inside a partition 4 to 6 ps worse than the partition alone.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Slew and capacitance repair keeps a tenth in hand: the scan enable tree ended 1 ps over the 320 ps limit.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# ---------------- reports ----------------

export SKIP_REPORT_METRICS = 1

# ---------------- routing ----------------

export PRE_GLOBAL_ROUTE_TCL  = flow/lib/fastroute.tcl
export MCE_LAYER_ADJUSTMENTS = M2 0.55 M3 0.45 M4-M6 0.15
