# ============================================================
# flat_classes.tcl  flat setup violators by class and ramp
# ============================================================

# Loads the design as scripts/flat_timing.tcl does, then groups every failing setup endpoint by its start and end
# hierarchy (indices folded to *) and notes the worst transition where each path enters a partition (at the
# first leaf pin inside). Also lists the reference pins that the SDC's port budgets took, the transition at the
# first leaf load behind every partition input, and the worst link input path in full. Run from the worktree
# root with runs/probes/flat_session.sh.
rename exit real_exit
proc exit {args} {}
source scripts/flat_timing.tcl
rename exit {}
rename real_exit exit

proc class {name} {
    set parts [lrange [split [regsub -all {\[\d+\]} [file dirname $name] {[*]}] /.] 0 2]
    return [regsub -all {_\d+} [join $parts .] {_*}]
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts "\nfailing setup endpoints: [llength $ends]"
set classes {}
foreach end $ends {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    set ramp 0.0
    set crossing ""
    set previous ""
    # The path's pins run from the endpoint back to the startpoint.
    foreach pin [lreverse [[$end path] pins]] {
        set name [get_full_name $pin]
        set inside [regexp {^(u_port_\d+)/} $name -> instance]
        if {$inside && ![string match $instance/* $previous]} {
            set vertex [lindex [$pin vertices] 0]
            set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
            if {$slew > $ramp} {
                set ramp $slew
                set crossing $name
            }
        }
        set previous $name
    }
    set key "[class $start] -> [class $stop]"
    if {![dict exists $classes $key]} {
        dict set classes $key [dict create count 0 tns 0.0 worst $slack example "$start -> $stop" ramp $ramp crossing $crossing]
    }
    dict with classes $key {
        incr count
        set tns [expr {$tns + $slack}]
    }
}
puts [format "%6s %9s %11s %8s  %s" paths "worst ps" "tns ps" "ramp ps" "class, worst path, crossing pin with its transition"]
foreach key [lsort -command {apply {{a b} {
    expr {[dict get $::classes $a worst] < [dict get $::classes $b worst] ? -1 : 1}}}} [dict keys $classes]] {
    set item [dict get $classes $key]
    puts [format "%6d %9.1f %11.1f %8.1f  %s" [dict get $item count] [dict get $item worst] [dict get $item tns] \
              [dict get $item ramp] $key]
    puts [format "%38s  %s  %s" "" [dict get $item example] [dict get $item crossing]]
}

# ---------------- port budget references ----------------

puts "\nreference pins of at_mean_arrival"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts "  $key  [dict map {clock corners} $arrival {dict map {corner time} $corners {format %.1f [expr {$time * 1e12}]}}]"
}

# ---------------- partition input transitions ----------------

# Transition at the first leaf load inside each partition behind each input pin: the top's ramp, as the
# partition's first cell sees it.
set ramps {}
foreach instance [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mce_port" *] {get_full_name $cell}]] {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set worst 0.0
        set load ""
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {![$other is_leaf] || ![$other is_load] || ![string match $instance/* [get_full_name $other]]} {
                continue
            }
            set vertex [lindex [$other vertices] 0]
            set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
            if {$slew > $worst} {
                set worst $slew
                set load [get_full_name $other]
            }
        }
        $connected finish
        lappend ramps [list $worst [get_full_name $pin] $load]
    }
}
set ramps [lsort -real -decreasing -index 0 $ramps]
set over 0
foreach item $ramps {
    if {[lindex $item 0] > 320.0} {
        incr over
    }
}
puts "\npartition inputs: [llength $ramps], with a transition above 320 ps at the first load inside: $over"
foreach item [lrange $ramps 0 19] {
    puts [format "  %8.1f ps  %-28s %s" {*}$item]
}

# ---------------- link input path ----------------

puts "\n==== path from tx1_ready"
report_checks -path_delay max -from [get_ports tx1_ready] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1

# ---------------- hold buffer behind the ramp ----------------

puts "\n==== hold3580"
report_dcalc -from [get_pins u_port_0/hold3580/A] -to [get_pins u_port_0/hold3580/Y] -max -digits 1
exit 0
