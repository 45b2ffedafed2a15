# ============================================================
# eco_round.tcl  top: a later ECO round on the previous round's routed and extracted result
# ============================================================

# The first round (flow/mce_top/eco.tcl, eco_shift.tcl, eco_detail.tcl) repaired the routed top on its old wires
# and then routed every signal net again. Judged by sign-off (release run, run record "Release run of make
# signoff"), its result missed setup by 189.9 ps at SS on 1,190 endpoints: the new wires were longer than the
# repair had assumed (the worst path's last net, behind a BUFx3 repair buffer, had 342 ps of slew and 113 ps of
# wire delay). The final report's extraction of that result gives the same 1,192 failing endpoints and the same
# worst slack as sign-off's own extraction (a probe on both SPEF files). This round repairs on those wires and
# routes again only the nets near the cells that it changes, so that every other wire stays as timed.
#
# Also taken here: register clock pins over the slew limit behind clock gate copies that are already the
# strongest gate (sign-off: 35 pins at TT behind four ICGx8DC copies of 22 to 24 registers each), the cfg_clk
# port registers that clock more than the port skew limit before the clock's mean arrival (sign-off: 9 of 73
# at SS), and the router marker that the first round left at a partition's side margin.
#
# This session is the functional one of the round; the shift session (flow/mce_top/eco_shift.tcl) and the
# detailed route (flow/mce_top/eco_detail.tcl) follow under the stem MCE_ECO_STEM, as in the first round. The
# same script serves each later round (6_2_eco, 6_3_eco): MCE_ECO_MARKER_REPORT names the previous round's router
# report, and MCE_ECO_UPSIZE (third round on) makes the drivers of nets still over the slew limit stronger.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib/eco_route.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl
# Arrival queries (mce_arrival_ps) and the tree's cell kinds; nothing is estimated, the extracted wires are kept.
set ::mce_balance_parasitics kept
source flow/mce_top/clock_trunk.tcl

mce_read_constraints $::env(MCE_SDC_FILE) $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ---------------- clock gate copies over the clock-pin slew limit ----------------

# Each register clock pin over limit ps (this session's slow corner) behind a clock gate whose cell is already
# the strongest (no entry in sizes) has its gate copied: the copy takes the gate's clock, enable and test enable
# and the half of its registers that lies furthest along the axis of their larger spread, and stands at their
# centre until the legalizer places it. On the release run's top the four ICGx8DC copies over 60 ps at TT were
# over 68 ps at SS; ICGx4 copies at 69 to 70 ps at SS were under 55 ps at TT. Returns the copies made.
proc mce_eco2_split_gates {limit sizes} {
    set block  [ord::get_db_block]
    set dbu    [expr {double([$block getDbUnitsPerMicron])}]
    set made 0
    foreach name [dict keys [mce_eco_slow_clock_drivers $limit]] {
        set gate   [$block findInst $name]
        set master [$gate getMaster]
        if {![mce_is_clock_gate $master] || [dict exists $sizes [$master getName]]} {
            continue
        }
        set output [[$gate findITerm GCLK] getNet]
        set loads  {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
        if {[llength $loads] < 4} {
            utl::warn FLW 940 "eco round 2: $name has [llength $loads] loads, not copied"
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -real -index $axis $loads]
        set moved [lrange $loads [expr {[llength $loads] / 2}] end]
        set copy_name "${name}_eco2"
        set copy [odb::dbInst_create $block $master $copy_name]
        set net  [odb::dbNet_create $block "${copy_name}_gclk"]
        $net setSigType [$output getSigType]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach load $moved {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        $copy setLocation [expr {round($sum_x / [llength $moved] * $dbu)}] [expr {round($sum_y / [llength $moved] * $dbu)}]
        $copy setPlacementStatus PLACED
        incr made
        utl::info FLW 941 "eco round 2: $name ([$master getName]) copied, [llength $moved] of [llength $loads] registers moved"
    }
    return $made
}

# ---------------- drivers of nets over the slew limit ----------------

# After the second round's repairs 18 driver pins stayed over the slew limit on the extracted wires (320.0 to
# 331.4 ps, and one input at 363.6 ps), each on a net of a few loads, so that mce_eco_split_slow_nets, which
# splits loads, left them. The driver of each net with a pin over the limit takes the next stronger cell of its
# own function and threshold voltage that is not on the dont-use list and has the same pins. Returns the
# drivers made stronger.
proc mce_eco_drive_strength {name} {
    if {![regexp {^(.+?)x(\d+)(p\d+)?([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> function whole fraction kind vt]} {
        return ""
    }
    set fraction [expr {$fraction eq "" ? 0 : "0.[string range $fraction 1 end]"}]
    return [list $function $vt [expr {$whole + $fraction}] $kind]
}

proc mce_eco_upsize_slow_drivers {} {
    set block [ord::get_db_block]
    set dont_use $::env(DONT_USE_CELLS)
    set drivers [dict create]
    foreach name [mce_eco_slew_pins] {
        set pattern [string map {[ \\[ ] \\]} $name]
        set pin [get_pins -quiet $pattern]
        if {![llength $pin]} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set skip 0
            foreach pattern $dont_use {
                if {[string match $pattern [$master getName]]} {
                    set skip 1
                }
            }
            if {!$skip} {
                lappend masters $master
            }
        }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set own [mce_eco_drive_strength [$master getName]]
        if {$own eq ""} {
            utl::warn FLW 944 "eco: no drive strength read from [$master getName] ($name)"
            continue
        }
        lassign $own function vt drive
        set best ""
        set best_drive 0
        foreach candidate $masters {
            set other [mce_eco_drive_strength [$candidate getName]]
            if {$other eq "" || [lindex $other 0] ne $function || [lindex $other 1] ne $vt ||
                [lindex $other 2] <= $drive || ($best ne "" && [lindex $other 2] >= $best_drive)} {
                continue
            }
            set same 1
            foreach iterm [$inst getITerms] {
                if {[$candidate findMTerm [[$iterm getMTerm] getName]] eq "NULL"} {
                    set same 0
                }
            }
            if {$same} {
                set best $candidate
                set best_drive [lindex $other 2]
            }
        }
        if {$best eq ""} {
            utl::warn FLW 945 "eco: no stronger cell for $name ([$master getName])"
            continue
        }
        $inst swapMaster $best
        incr swapped
    }
    utl::info FLW 946 "eco: $swapped of [dict size $drivers] drivers of nets over the slew limit made stronger"
    return $swapped
}

# ---------------- repair ----------------

remove_fillers
set before [mce_eco_snapshot]
global_route -start_incremental

# The first round's router markers: the standard cells on the nets that they name count as changed, so that the
# shift session's reroute takes those nets (and those of their neighbours) beside the edges that the
# obstructions below close. A partition or SRAM on such a net does not count: its box would take every net
# along its edge.
lassign [mce_eco_markers $::env(REPORTS_DIR)/$::env(MCE_ECO_MARKER_REPORT)] marker_count marker_nets marker_boxes
set marker_cells {}
foreach name $marker_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend marker_cells [[$iterm getInst] getName]
            }
        }
    }
}
utl::info FLW 943 "eco round 2: $marker_count markers of the first round on [llength $marker_nets] nets, [llength $marker_cells] cells routed again"
# Routing obstructions at the SRAMs' pin edges and the partitions' side margins (flow/mce_top/edge_obstructions.tcl),
# where a floorplan from before that script has none.
if {[llength [[ord::get_db_block] getObstructions]] == 0} {
    source flow/mce_top/edge_obstructions.tcl
}

set_dont_use $::env(DONT_USE_CELLS)
mce_eco2_split_gates $::env(MCE_ECO2_GATE_SLEW) $::env(MCE_ECO_CLOCK_SIZES)
mce_delay_port_registers cfg_clk \
    [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}] \
    [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}] \
    $::env(MCE_PORT_CLOCK_EARLY) $::env(MCE_PORT_CLOCK_LAND) $::env(MCE_CHAIN_SLOW_BUFFER) 27.0 eco2_port
repair_design -slew_margin 10 -cap_margin 10
mce_eco_split_slow_nets $::env(MCE_ECO_SPLIT_BUFFER) $::env(MCE_ECO_SPLIT_LOADS)
if {$::env(MCE_ECO_UPSIZE)} {
    mce_eco_upsize_slow_drivers
}
repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max
report_tns
# New and changed nets are timed without their wires until they are routed: the setup margin stands for them.
repair_timing -setup -setup_margin $::env(MCE_ECO2_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(MCE_ECO2_SETUP_ITERATIONS) -verbose
mce_repair_hold $::env(HOLD_SLACK_MARGIN) $::env(MCE_HOLD_SETUP_MARGIN)
mce_hold_at_start $::env(HOLD_SLACK_MARGIN) $::env(MCE_HOLD_SETUP_MARGIN) $::env(MCE_ECO_HOLD_ROUNDS) \
    $::env(MCE_ECO_HOLD_CELLS)
# The setup and hold repairs left 18 driver pins over the slew limit on the extracted wires in the first run of
# this round (320.0 to 331.4 ps; repair_design judges on its own estimates): their nets are split again.
mce_eco_split_slow_nets $::env(MCE_ECO_SPLIT_BUFFER) $::env(MCE_ECO_SPLIT_LOADS)
if {$::env(MCE_ECO_UPSIZE)} {
    mce_eco_upsize_slow_drivers
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -violators -max_count 50

mce_eco_legalize $before {2000 400}
global_connect

# ---------------- hand-off to the shift session ----------------

# As in the first round (joined): the changed cells by name, the global part of their routing and the functional
# setup slack that the shift session's hold repair keeps.
mce_eco_write_names [concat [mce_eco_changed_names $before] $marker_cells] [mce_eco_result changed.txt]
global_route -end_incremental -allow_congestion -congestion_report_file [mce_eco_route_report].congestion
mce_write_setup_slack $::env(RESULTS_DIR)/eco_func_slack.txt
orfs_write_db [mce_eco_result func.odb]
