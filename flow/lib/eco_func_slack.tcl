# ============================================================
# eco_func_slack.tcl  functional setup slack at the D pins, for the ECO's hold repair
# ============================================================

# Shift mode times the functional D pins too, because its scan enable is timed and not held. A delay cell added
# there for shift hold also delays the functional path, so the ECO repairs hold on a D pin only where functional
# setup can spare the delay. This session reads the routed partition in functional mode and writes each D pin's
# worst setup slack (ps, over the loaded corners) for the ECO session to read.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
set out  [open $::env(RESULTS_DIR)/eco_func_slack.txt w]
puts $out "# D pin and its functional setup slack in ps (INF: unconstrained), written by flow/lib/eco_func_slack.tcl"
set count 0
foreach pin $pins {
    # In the libraries' time unit (ps); an unconstrained pin reads INF or a huge figure.
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
        set slack INF
    } else {
        set slack [format %.1f $slack]
    }
    puts $out "[get_full_name $pin] $slack"
    incr count
}
close $out
utl::info FLW 975 "eco: functional setup slack written for $count D pins"
