# ============================================================
# abstract.tcl  partition timing view and LEF for one corner
# ============================================================

set corner $::env(MCE_VIEW_CORNER)
set stage  $::env(MCE_ABSTRACT_STAGE)
set views  $::env(MCE_VIEW_DIR)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# Before the partition has its tree, the view would count every unbuffered clock net into its clock tree paths
# (over 1.6 ns). A trial tree is built once, in the first session, and kept beside the views.
set source  $::env(RESULTS_DIR)/$stage.odb
set trial   $views/${stage}_trial_tree.odb
set built   [expr {[string index $stage 0] >= 4}]
set reuse   [expr {!$built && [file exists $trial] && [file mtime $trial] > [file mtime $source]}]
if {$reuse} {
    read_db $trial
} else {
    read_db $source
}
source $::env(LAYER_PARASITICS_FILE)

# ---------------- constraints ----------------

# The view is written from the functional constraints without port drivers, because write_timing_model counts a
# driver into every arc. scan_en is left free so that the scan pins keep their arcs.
set ::mce_timing_view 1
set sdc constraints/$::env(DESIGN_NAME)_func.sdc

# ---------------- trial tree ----------------

if {!$built && !$reuse} {
    read_sdc $sdc
    set_dont_use $::env(DONT_USE_CELLS)
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)
    detailed_placement
    write_db $trial
}

# Budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# ---------------- parasitics ----------------

if {[string index $stage 0] >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ---------------- views ----------------

# write_timing_model would count the source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# {pin related_pin timing_type} of each timing group in a view
proc mce_view_arcs {file} {
    set arcs {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {related_pin : "([^"]+)"} $line -> related
        if {[regexp {timing_type : (\w+)} $line -> type]} {
            dict set arcs [list $pin $related $type] 1
        }
    }
    close $input
    return $arcs
}

# One view serves both modes. With test_mode at 1 the link root selects the core_clk pin through a test path, so
# the link ports are timed from core_clk and lnk_clk clocks nothing. The model is written with test_mode at 0 and
# at 1 to find each mode's arcs, then with test_mode free, which gives an arc of both modes the worse value of
# the two. An arc that one mode lacks gets the other mode's condition, which the top's case analysis on test_mode
# resolves. The checks on test_mode itself belong to neither mode and are left out, since the top holds it
# constant in both.
set library $::env(DESIGN_NAME)_$corner
set view    $views/$library.lib
foreach value {0 1} {
    set_case_analysis $value [get_ports test_mode]
    write_timing_model -library_name $library $views/${library}_test_mode_$value.lib
    set arcs($value) [mce_view_arcs $views/${library}_test_mode_$value.lib]
}
unset_case_analysis [get_ports test_mode]
write_timing_model -library_name $library $view.free

set input  [open $view.free]
set output [open $view w]
set counts {shift 0 functional 0 neither 0}
set group {}
while {[gets $input line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^(\s*)timing\(\) \{} $line -> indent]} {
        set group [list $line]
        continue
    }
    if {![llength $group]} {
        puts $output $line
        continue
    }
    lappend group $line
    if {$line ne "$indent\}"} {
        continue
    }
    set related ""
    set type ""
    regexp {related_pin : "([^"]+)"} [join $group] -> related
    regexp {timing_type : (\w+)} [join $group] -> type
    set arc [list $pin $related $type]
    set functional [dict exists $arcs(0) $arc]
    set shift      [dict exists $arcs(1) $arc]
    set condition  ""
    if {![string match *clock_tree_path $type] && !($functional && $shift)} {
        if {!$functional && !$shift} {
            dict incr counts neither
            set group {}
            continue
        }
        set mode [expr {$shift ? "shift" : "functional"}]
        set condition [expr {$shift ? "test_mode" : "!test_mode"}]
        dict incr counts $mode
    }
    foreach line $group {
        puts $output $line
        if {$condition ne "" && [regexp {timing_type :} $line]} {
            puts $output "$indent  when : \"$condition\";"
        }
    }
    set group {}
}
close $input
close $output
file delete $view.free $views/${library}_test_mode_0.lib $views/${library}_test_mode_1.lib
puts "abstract: timing groups of shift mode only [dict get $counts shift], of functional mode only\
      [dict get $counts functional], of neither (left out) [dict get $counts neither]"
if {![dict get $counts shift]} {
    file delete $view
    utl::error FLW 971 "abstract: the view has no arc of its own for shift mode"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# ---------------- clock latency ----------------

# Functional mode: the link roots select lnk_clk.
set_case_analysis 0 [get_ports test_mode]

# The top's tree gives each partition pin its arrival from these figures: the late arrival of the rising edge at
# each edge-triggered register, from its clock's port. A link flop is reached by core_clk too, through the
# test path that case analysis stops, so each arrival is taken with the clock named in its path's tag.
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} {
            dict lappend arrivals $clock [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
}
set out [open $views/$::env(DESIGN_NAME)_clock_$corner.txt w]
puts $out "# clock  registers  min_ps  mean_ps  max_ps  (functional mode, corner $corner; generated by flow/lib/abstract.tcl)"
foreach clock {core_clk lnk_clk} {
    if {![dict exists $arrivals $clock]} {
        utl::error FLW 970 "abstract: no register arrival for $clock"
    }
    set values [dict get $arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%-8s %6d %8.1f %8.1f %8.1f" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $out
