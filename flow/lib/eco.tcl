# ============================================================
# eco.tcl  slew and shift hold repair on the routed database
# ============================================================

# The routed partition's sign-off run left pins over the slew limit and hold misses in shift on the scan inputs.
# They are repaired on the routed database: the changed nets are routed again, the rest keeps its wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/lib/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -min
report_check_types -max_slew -violators

# ---------------- repair ----------------

remove_fillers
set block [ord::get_db_block]
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $delay_cells

# Only new and resized cells move: the rest is locked while the legalizer runs.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Cells that the legalizer moved keep their old wires, and the router then finds their pins without access
# (DRT-1231 on an untouched flop's D pin). Their nets' wires are removed and routed again.
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 970 "eco: wires of $rerouted nets on moved or new cells removed"
global_route -end_incremental

# ---------------- routing ----------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -min
report_check_types -max_slew -violators

# The final stage's report, extraction and stream-out start from 6_1_fill.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
