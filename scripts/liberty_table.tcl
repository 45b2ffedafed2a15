# ============================================================
# liberty_table.tcl  partition model against its own timing
# ============================================================

set corner    $::env(MCE_CORNER)
set model_lib $::env(MCE_MODEL)
set directory $::env(MCE_FIGURE_DIR)
set tolerance $::env(MCE_TOLERANCE_PS)

proc stop {message} {
    puts "FAIL  $message"
    puts "liberty compare $::corner: FAIL (not compared)"
    exit 1
}

# Scan pins are left out: the model keeps their paths for the top's shift mode, and the functional mode holds
# scan_en at 0 and times scan_in and scan_out by its own bounds.
proc compared {name} {
    expr {![string match scan_* $name]}
}

# ---------------- model ----------------

# The model is write_timing_model's Liberty: scalar checks, and output arcs in tables over the load alone.
proc numbers {text} {
    regsub -all {[",\s]+} $text " " text
    return [string trim $text]
}

proc at_load {axis values load} {
    set count [llength $axis]
    if {$count == 1} {
        return [lindex $values 0]
    }
    set index 0
    while {$index < $count - 2 && $load > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

if {![file readable $model_lib]} {
    stop "missing model $model_lib"
}
set channel [open $model_lib]
set text [read $channel]
close $channel

set checks  {}
set outputs {}
set pin ""
set type ""
set related ""
set condition ""
set table ""
set axis {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        set type combinational
        set related ""
        set condition ""
        set axis {}
        continue
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*when\s*:\s*"([^"]+)"} $line -> condition
    if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
        set axis {}
        continue
    }
    regexp {^\s*index_1\((.*)\);} $line -> axis
    if {![regexp {^\s*values\((.*)\);} $line -> values]} {
        continue
    }
    # Arcs under test_mode are shift mode's, which the functional netlist figures leave out.
    if {$condition eq "test_mode"} {
        continue
    }
    set values [numbers $values]
    switch -glob -- "$type $table" {
        "setup_rising *_constraint" {
            dict lappend checks $pin [lindex $values 0]
        }
        "rising_edge cell_*" -
        "combinational cell_*" {
            dict lappend outputs [list $pin $type $related] [list [numbers $axis] $values]
        }
    }
}
if {![dict size $checks] || ![dict size $outputs]} {
    stop "$model_lib holds no setup or output arcs"
}

# ---------------- netlist figures ----------------

proc figures {conditions} {
    set file $::directory/${conditions}_$::corner.tsv
    if {![file readable $file]} {
        stop "missing figures $file"
    }
    set channel [open $file]
    set found {}
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line \t] kind name figure other
        switch $kind {
            in_reg  { dict set found in_reg $name $figure }
            in_out  { dict set found in_out $name $figure }
            reg_out { dict set found reg_out "$name $other" $figure }
            reg_out_min { dict set found reg_out_min "$name $other" $figure }
            load    { dict set found load $name [list $figure $other] }
        }
    }
    close $channel
    return $found
}

set netlist {}
foreach conditions {model derated signoff} {
    dict set netlist $conditions [figures $conditions]
}

# The model's output arcs are read at the load that the functional SDC puts on each output. write_timing_model
# takes the output net's own wire out of its load axis, so the netlist matches the model read at that wire and the
# SDC's load together; a parent that gives the model only its own net reads the difference less.
set loads [dict get $netlist model load]
set model {}
set model_wired {}
dict for {name values} $checks {
    dict set model in_reg $name [tcl::mathfunc::max {*}$values]
    dict set model_wired in_reg $name [tcl::mathfunc::max {*}$values]
}
dict for {key tables} $outputs {
    lassign $key name type related
    if {![dict exists $loads $name]} {
        stop "no load for output $name"
    }
    lassign [dict get $loads $name] load wire
    foreach {side total} [list model $load model_wired [expr {$load + $wire}]] {
        set worst [tcl::mathfunc::max {*}[lmap table $tables {at_load {*}$table $total}]]
        if {$type eq "rising_edge"} {
            dict set $side reg_out "$name $related" $worst
        } elseif {![dict exists [set $side] in_out $name] || $worst > [dict get [set $side] in_out $name]} {
            dict set $side in_out $name $worst
        }
    }
}

# ---------------- model against its own conditions ----------------

# Timed on the netlist in the model's own conditions, every figure must come back within the tolerance.
set failures 0
set misses {}
set largest 0.0
foreach kind {in_reg reg_out in_out} {
    set names {}
    foreach side [list $model_wired [dict get $netlist model]] {
        if {[dict exists $side $kind]} {
            lappend names {*}[dict keys [dict get $side $kind]]
        }
    }
    foreach name [lsort -unique $names] {
        if {![compared [lindex $name 0]]} {
            continue
        }
        set have_model [dict exists $model_wired $kind $name]
        set have_netlist [dict exists $netlist model $kind $name]
        if {!$have_model || !$have_netlist} {
            # Ranked ahead of every figure off by a delay, so that the report lists it.
            lappend misses [list 1e9 "$kind $name only in the [expr {$have_model ? "model" : "netlist"}]"]
            continue
        }
        set error [expr {[dict get $netlist model $kind $name] - [dict get $model_wired $kind $name]}]
        set largest [expr {max($largest, abs($error))}]
        if {abs($error) > $tolerance} {
            lappend misses [list [expr {abs($error)}] [format "%s %s: model %.1f ps, netlist %.1f ps" $kind $name \
                [dict get $model_wired $kind $name] [dict get $netlist model $kind $name]]]
        }
    }
}
if {[llength $misses]} {
    puts "  FAIL  model against the netlist in the model's conditions: [llength $misses] figures off by more than $tolerance ps"
    foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 9] {
        puts "        [lindex $miss 1]"
    }
    incr failures
} else {
    puts [format "  pass  model against the netlist in the model's conditions: every figure within %.1f ps" $largest]
}

# ---------------- own wire ----------------

set widest {0 -}
dict for {name value} [dict get $model reg_out] {
    set step [expr {[dict get $model_wired reg_out $name] - $value}]
    if {[compared [lindex $name 0]] && $step > [lindex $widest 0]} {
        set widest [list $step [lindex $name 0]]
    }
}
puts [format "  note  without its output net's own wire the model reads up to %.1f ps less clock-to-output (%s)" {*}$widest]

# The model has one clock-to-output table, the latest arrival, which a parent reads for hold too.
set spread {0 -}
dict for {name value} [dict get $netlist model reg_out_min] {
    set step [expr {[dict get $netlist model reg_out $name] - $value}]
    if {[compared [lindex $name 0]] && $step > [lindex $spread 0]} {
        set spread [list $step [lindex $name 0]]
    }
}
puts [format "  note  the earliest clock-to-output is up to %.1f ps before the latest, which the model gives for both (%s)" {*}$spread]

# ---------------- worst figures ----------------

# The worst model figure against the worst sign-off figure. The difference is split into the step from the
# model's worst port to the sign-off one, and on that port the output net's own wire, the SDC's derates (which
# write_timing_model sets aside) and the port drivers (which the model is written without). What is left must stay
# within the tolerance.
proc worst {figures kind} {
    set best ""
    if {[dict exists $figures $kind]} {
        dict for {name value} [dict get $figures $kind] {
            if {[compared [lindex $name 0]] && ($best eq "" || $value > [lindex $best 1])} {
                set best [list $name $value]
            }
        }
    }
    return $best
}

proc at {conditions kind name} {
    if {![dict exists $::netlist $conditions $kind $name]} {
        stop "$kind $name has no figure in the $conditions conditions"
    }
    dict get $::netlist $conditions $kind $name
}

puts ""
puts "liberty compare $corner: [file tail $model_lib] against the partition's netlist with its SPEF, figures in ps"
puts [format "  %-8s %-30s %-30s %7s %7s %7s %7s %7s %7s" figure "model (port)" "sign-off (port)" diff port wire derate drivers other]
foreach kind {in_reg reg_out in_out} {
    set from_model [worst $model $kind]
    set from_signoff [worst [dict get $netlist signoff] $kind]
    if {$from_model eq "" && $from_signoff eq ""} {
        puts [format "  %-8s %-30s %-30s" $kind "none" "none"]
        continue
    }
    if {$from_model eq "" || $from_signoff eq ""} {
        puts [format "  FAIL  %s: a path in the %s only" $kind [expr {$from_model eq "" ? "netlist" : "model"}]]
        incr failures
        continue
    }
    lassign $from_model model_name model_value
    lassign $from_signoff name value
    if {![dict exists $model $kind $name]} {
        stop "$kind $name is not in the model"
    }
    set port    [expr {[dict get $model $kind $name] - $model_value}]
    set wire    [expr {[dict get $model_wired $kind $name] - [dict get $model $kind $name]}]
    set derate  [expr {[at derated $kind $name] - [at model $kind $name]}]
    set drivers [expr {$value - [at derated $kind $name]}]
    set diff    [expr {$value - $model_value}]
    set other   [expr {$diff - $port - $wire - $derate - $drivers}]
    set verdict [expr {abs($other) > $tolerance ? "FAIL" : "pass"}]
    puts [format "  %-8s %-30s %-30s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $kind \
        [format "%.1f (%s)" $model_value [lindex $model_name 0]] [format "%.1f (%s)" $value [lindex $name 0]] \
        $diff $port $wire $derate $drivers $other $verdict]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

puts ""
if {$failures} {
    puts "liberty compare $corner: FAIL"
    exit 1
}
puts "liberty compare $corner: PASS"
exit 0
