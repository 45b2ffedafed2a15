# ============================================================
# eco.tcl  top: slew, setup and hold repair on the routed top
# ============================================================

# The routed top is repaired with the flow's constraints (functional clocks with the scan enable free, so that
# shift paths get hold repair too), both corners loaded and the extracted parasitics: slew and capacitance first,
# then setup within MCE_ECO_SETUP_ITERATIONS moves, then hold with MCE_HOLD_SETUP_MARGIN ps of setup kept. With
# both corners loaded the divided cfg_clk takes the slow latency at the fast corner too, so its paths can get
# more hold repair than sign-off, one corner a session, needs; the setup margin bounds what that costs. The
# routing of the result is in mce_eco_reroute (flow/lib/eco_route.tcl), here or, joined, in the shift session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl
source flow/lib/eco_route.tcl

mce_read_constraints $::env(MCE_SDC_FILE) $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ---------------- clock pin slew ----------------

# Sign-off holds every register clock pin to 60 ps at TT; this session loads SS and FF. On the global route of the
# tree with the clock on M5 and up, 104 pins were over 60 ps at TT, all leaves of the gate copies (up to 24
# registers each) in the drain buffers, crossbar skids and hold entries, and every pin over 55 ps at TT was over
# 74.4 ps at SS (clock report of that global route, slow and typical). Each leaf driver of a register clock pin
# over limit ps here takes the stronger cell that sizes names, as a list of cell and replacement.
proc mce_eco_clock_pin_slew {limit sizes} {
    set block   [ord::get_db_block]
    set drivers [mce_eco_slow_clock_drivers $limit]
    set swapped 0
    dict for {name count} $drivers {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![dict exists $sizes $master]} {
            utl::warn FLW 986 "eco: no stronger cell for $name ($master), $count clock pins over $limit ps"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
        incr swapped
    }
    utl::info FLW 987 "eco: $swapped of [dict size $drivers] leaf drivers of clock pins over $limit ps made stronger"
}

# ---------------- tap balance ----------------

# The taps were balanced on the global route, whose estimates did not hold on the routed top of the M5 pass: the
# trunk's wires to the east came out 35 to 50% above their estimated capacitance (coupling), so the partitions
# there clocked up to 47 ps later than those by the root. The taps are balanced again here on the extracted
# parasitics, after the snapshot, so that chain buffers added or removed are legalized and their nets routed
# again (flow/mce_top/clock_trunk.tcl). Every chain keeps at least one buffer, so that no trunk net changes. On
# that routed top: taps landing 582.6 to 634.4 ps became 614.2 to 630.0 ps, setup -138.6 to -112.6 ps, TNS
# -45.1 to -38.0 ns, before any other repair (run record of that pass; flavour alone had reached 596.0 to
# 635.8 ps and -121.8 ps).
source flow/mce_top/clock_trunk.tcl

# ---------------- repair ----------------

remove_fillers
# A routed top from before the floorplan placed them gets the taps along the SRAM pin keep-outs here.
source flow/mce_top/keepout_taps.tcl
set before [mce_eco_snapshot]
global_route -start_incremental
set ::mce_balance_parasitics kept
set ::mce_chain_min 1
set ::mce_chain_touched {}
lassign [mce_balance_taps [mce_collect_taps [[ord::get_db_block] findNet $::env(MCE_ROOT_NET)] \
                               $::env(MCE_PORT_CLOCK_TABLE)] 4] target taps
# The release run's sign-off found the registers of one gated tap about 70 ps before this balance's target after
# the reroute; the table after the balance, and again after the repairs that can touch the trees, shows where.
mce_report_taps $taps $target $::env(REPORTS_DIR)/6_0_clock_taps.txt
report_worst_slack -max
report_tns

# ---------------- later clocks at clock gates ----------------

# The worst setup classes of this top's global route ran from plain registers late in their trees into the
# registers of clock gate copies early in theirs (the crossbar's bank registers, the drain's bus registers, the
# open line bytes), about 50 ps apart with derates (run record of the top's detailed route). Each gate of a
# failing register takes a buffer ahead of its CLK pin per round while the paths that its registers launch keep
# their margin (flow/lib/gate_skew.tcl); the hold repair below mends the hold that this costs. On the saved global
# route (probe runs/probes/grt_gate_skew.tcl) three rounds put 125 buffers ahead of 65 gates: setup -63.8 to -48.2
# ps, TNS -12.73 to -1.31 ns, 433 to 68 failing endpoints; the rest are bank 1 registers whose own launched
# paths leave no room, and the skids' registers, which no gate feeds. Hold at SS fell to -71.4 ps on the scan
# inputs of delayed registers, whose chain neighbours keep their clocks.
source flow/lib/gate_skew.tcl
# Registers still failing then, with room in the paths that they launch, take a buffer ahead of their own CLK pin
# per round (MCE_REGISTER_SKEW_ROUNDS). With two such rounds after the gates' three, the same probe put 91 more
# buffers ahead of 53 registers (216 in all): setup -30.7 ps, TNS -0.20 ns, 23 failing endpoints, nearly all in
# the skids, whose pointer both launches and captures the worst paths; hold at FF -49.2 ps before repair.
if {$::env(MCE_GATE_SKEW_ROUNDS) > 0} {
    mce_gate_skew $::env(MCE_GATE_SKEW_BUFFER) $::env(MCE_GATE_SKEW_ROUNDS) $::env(MCE_GATE_SKEW_MIN_GAIN) \
        $::env(MCE_GATE_SKEW_MARGIN) $::env(MCE_GATE_SKEW_STAGE_PS) eco_gate_skew
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
if {$::env(MCE_REGISTER_SKEW_ROUNDS) > 0} {
    mce_register_skew $::env(MCE_GATE_SKEW_BUFFER) $::env(MCE_REGISTER_SKEW_ROUNDS) $::env(MCE_GATE_SKEW_MIN_GAIN) \
        $::env(MCE_GATE_SKEW_MARGIN) $::env(MCE_GATE_SKEW_STAGE_PS) eco_register_skew
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
mce_eco_split_slow_nets $::env(MCE_ECO_SPLIT_BUFFER) $::env(MCE_ECO_SPLIT_LOADS)
repair_design -slew_margin 10 -cap_margin 10
mce_eco_clock_pin_slew $::env(MCE_ECO_CLOCK_SLEW) $::env(MCE_ECO_CLOCK_SIZES)
if {$::env(MCE_ECO_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -max_iterations $::env(MCE_ECO_SETUP_ITERATIONS) -verbose
}
mce_repair_hold $::env(HOLD_SLACK_MARGIN) $::env(MCE_HOLD_SETUP_MARGIN)
mce_hold_at_start $::env(HOLD_SLACK_MARGIN) $::env(MCE_HOLD_SETUP_MARGIN) $::env(MCE_ECO_HOLD_ROUNDS) \
    $::env(MCE_ECO_HOLD_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -violators -max_count 50
mce_report_taps $taps $target $::env(REPORTS_DIR)/6_0_clock_taps_repaired.txt

mce_eco_legalize $before
global_connect

# ---------------- routing ----------------

# The cells beside removed chain buffers count as changed, so that their nets are routed again.
set touched {}
foreach name [lsort -unique $::mce_chain_touched] {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        lappend touched $name
    }
}

# Joined (MCE_ECO_JOIN = 1): each full signal reroute of the top costs about as long as its first detailed route
# (2 h 40 min on the M5 pass), so this session ends its incremental global route, which routes the nets of the
# cells that it changed and stores their guides, and hands its result to the shift session, which routes once
# for both. That session reads the routed top's SPEF, so the nets changed here are timed on their old wires or,
# where new, without wire; the functional setup slack that it keeps is written here, in the flow's constraints
# with both corners loaded, in place of a session of its own on the extracted result.
if {[info exists ::env(MCE_ECO_JOIN)] && $::env(MCE_ECO_JOIN)} {
    mce_eco_write_names [concat [mce_eco_changed_names $before] $touched] $::env(RESULTS_DIR)/6_0_eco_changed.txt
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_route_drc.rpt.congestion
    mce_write_setup_slack $::env(RESULTS_DIR)/eco_func_slack.txt
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_func.odb
} else {
    set changed [mce_eco_changed $before]
    foreach name $touched {
        lappend changed [[[ord::get_db_block] findInst $name] getBBox]
    }
    mce_eco_reroute $changed $::env(REPORTS_DIR)/eco_route_drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min

    # The final stage's report, extraction and stream-out start from 6_1_fill.
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
