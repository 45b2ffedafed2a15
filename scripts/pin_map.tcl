# ==============================================================
# pin_map.tcl  pin map tables of both levels from their LEF
# ==============================================================
#
# tclsh scripts/pin_map.tcl OUTPUT.rst TOP.lef PARTITION.lef

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/pin_map.tcl OUTPUT.rst TOP.lef PARTITION.lef"
    exit 2
}
lassign $argv output top_lef port_lef

# ---------------- LEF reading ----------------

# Returns a dict: name, width, height, and pins (name -> {direction use {layer x0 y0 x1 y1} ...}).
proc read_lef {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle

    set macro ""
    set pins  [dict create]
    set pin   ""
    set layer ""
    set width 0.0
    set height 0.0
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                if {$macro ne ""} {
                    error "$path: more than one MACRO"
                }
                set macro [lindex $words 1]
            }
            SIZE {
                set width  [lindex $words 1]
                set height [lindex $words 3]
            }
            PIN {
                set pin [lindex $words 1]
                dict set pins $pin [list "" "" {}]
            }
            DIRECTION {
                if {$pin ne ""} {
                    dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [lindex $words 1]]
                }
            }
            USE {
                if {$pin ne ""} {
                    dict set pins $pin [lreplace [dict get $pins $pin] 1 1 [lindex $words 1]]
                }
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$pin ne ""} {
                    set shapes [lindex [dict get $pins $pin] 2]
                    lappend shapes [concat $layer [lrange $words 1 4]]
                    dict set pins $pin [lreplace [dict get $pins $pin] 2 2 $shapes]
                }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
            OBS {
                set pin ""
            }
        }
    }
    if {$macro eq "" || $width == 0.0 || [dict size $pins] == 0} {
        error "$path: no MACRO with a SIZE and pins"
    }
    foreach {name entry} $pins {
        if {[llength [lindex $entry 2]] == 0} {
            error "$path: pin $name has no shape"
        }
    }
    dict create name $macro width $width height $height pins $pins
}

# ---------------- signal pins ----------------

# Edge of a shape and its position along that edge, measured from the west end (north and south edges) or
# from the south end (west and east edges).
proc edge_of {shape width height} {
    lassign $shape layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set distances [list [list north [expr {$height - $y}] $x] [list south $y $x] \
                        [list west $x $y] [list east [expr {$width - $x}] $y]]
    lassign [lindex [lsort -real -index 1 $distances] 0] edge distance position
    list $edge $position $layer
}

proc bus_of {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    list $name ""
}

# Interface of a pin: its name up to the first underscore after a leading word and digits (rx3_, cfg_).
proc interface_of {base} {
    if {[regexp {^([a-z]+[0-9]*_)} $base -> prefix]} {
        return $prefix
    }
    return $base
}

proc direction_word {direction} {
    string map {INPUT in OUTPUT out INOUT inout} $direction
}

# One row for each run of neighbouring pins of one interface on one edge.
proc pin_rows {lef} {
    set width  [dict get $lef width]
    set height [dict get $lef height]
    set placed {}
    foreach {name entry} [dict get $lef pins] {
        lassign $entry direction use shapes
        if {$use in {POWER GROUND}} {
            continue
        }
        lassign [edge_of [lindex $shapes 0] $width $height] edge position layer
        lappend placed [list $edge $position $layer $name $direction]
    }

    set rows {}
    foreach edge {west north east south} {
        set pins [lsort -real -index 1 [lsearch -all -inline -index 0 $placed $edge]]
        set run {}
        set run_key ""
        foreach pin [concat $pins [list {end 0 - - -}]] {
            lassign $pin - position layer name direction
            set key [interface_of [lindex [bus_of $name] 0]]
            if {$run ne {} && ($key ne $run_key || $name eq "-")} {
                lappend rows [run_row $edge $run_key $run]
                set run {}
            }
            set run_key $key
            lappend run $pin
        }
    }
    return $rows
}

# Row fields: edge, interface, from, to, layers, pin count, directions, signals in order along the edge.
proc run_row {edge key run} {
    set positions {}
    set layers    {}
    set inputs    0
    set outputs   0
    set order     {}
    set bits      [dict create]
    foreach pin $run {
        lassign $pin - position layer name direction
        lappend positions $position
        if {$layer ni $layers} {
            lappend layers $layer
        }
        if {$direction eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
        lassign [bus_of $name] base index
        if {![dict exists $bits $base]} {
            lappend order $base
            dict set bits $base {}
        }
        dict lappend bits $base [list $index $position]
    }

    set signals {}
    foreach base $order {
        set entries [dict get $bits $base]
        if {[lindex $entries 0 0] eq ""} {
            lappend signals $base
            continue
        }
        set by_index [lsort -integer -index 0 $entries]
        set low  [lindex $by_index 0 0]
        set high [lindex $by_index end 0]
        set rising  0
        set falling 0
        for {set i 1} {$i < [llength $by_index]} {incr i} {
            if {[lindex $by_index $i 1] > [lindex $by_index [expr {$i - 1}] 1]} {
                incr rising
            } else {
                incr falling
            }
        }
        set text "$base\[$high:$low\]"
        if {$rising == 0 && $falling > 0} {
            append text " (highest bit first)"
        } elseif {$rising > 0 && $falling > 0} {
            append text " (bits out of order)"
        }
        lappend signals $text
    }
    set direction [expr {$outputs == 0 ? "in" : $inputs == 0 ? "out" : "$inputs in, $outputs out"}]
    list $edge $key [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] [join $layers ", "] \
        [llength $run] $direction [join $signals ", "]
}

# ---------------- supply pins ----------------

# Row fields: net, layer, strap count, run direction, width, pitch, first strap's centre.
proc supply_rows {lef} {
    set rows {}
    foreach {name entry} [dict get $lef pins] {
        lassign $entry direction use shapes
        if {$use ni {POWER GROUND}} {
            continue
        }
        foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
            set centres {}
            set widths  {}
            set vertical 0
            foreach shape [lsearch -all -inline -index 0 $shapes $layer] {
                lassign $shape - x0 y0 x1 y1
                set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
                lappend centres [expr {$vertical ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
                lappend widths  [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
            }
            set centres [lsort -real $centres]
            set pitch   [expr {[llength $centres] > 1 ? ([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1) : 0}]
            lappend rows [list $name $layer [llength $centres] [expr {$vertical ? "north-south" : "east-west"}] \
                [tcl::mathfunc::max {*}$widths] $pitch [lindex $centres 0]]
        }
    }
    return $rows
}

# ---------------- reStructuredText ----------------

proc um {value} {
    format %.2f $value
}

proc list_table {widths header rows} {
    set text ".. list-table::\n   :header-rows: 1\n   :widths: $widths\n\n"
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
            set first 0
        }
    }
    return $text
}

proc level_text {lef} {
    set name [dict get $lef name]
    set text "The signal pins of ``$name`` are listed below, one row for each run of neighbouring pins of one\n"
    append text "interface along an edge, in order from the edge's west or south end.\n\n"
    set rows {}
    foreach row [pin_rows $lef] {
        lassign $row edge key from to layers count direction signals
        lappend rows [list $edge "``$key``" [um $from] [um $to] $layers $count $direction $signals]
    }
    append text [list_table "8 9 8 8 6 6 9 46" {Edge Interface {From (um)} {To (um)} Layer Pins Direction {Signals in order}} $rows]

    append text "\nThe supply pins of ``$name`` are straps, listed below.\n\n"
    set rows {}
    foreach row [supply_rows $lef] {
        lassign $row net layer count run width pitch first
        lappend rows [list $net $layer $count $run [um $width] [um $pitch] [um $first]]
    }
    append text [list_table "10 10 10 16 14 14 26" {Net Layer Straps Runs {Width (um)} {Pitch (um)} {First strap centre (um)}} $rows]
    return $text
}

set levels [list [read_lef $top_lef] [read_lef $port_lef]]

set text ".. ============================================================\n"
append text ".. integration_pins.rst  pin map of both levels from their LEF\n"
append text ".. ============================================================\n"
append text "..\n"
# PIN_MAP_SOURCE names the LEF files and the make target when they are not the views of build/views.
set source "the LEF views of build/views (make pin-map)"
if {[info exists ::env(PIN_MAP_SOURCE)] && $::env(PIN_MAP_SOURCE) ne ""} {
    set source $::env(PIN_MAP_SOURCE)
}
append text ".. Generated by scripts/pin_map.tcl from $source. Do not edit.\n\n"
append text "The outlines below are those of the LEF views, each in its own R0 orientation. Positions are pin\n"
append text "centres, counted along the north and south edges from the west edge and along the west and east edges\n"
append text "from the south edge. Each bus has its lowest bit at its west or south end unless its row says otherwise.\n\n"
set rows {}
foreach lef $levels {
    set signal_pins 0
    foreach {name entry} [dict get $lef pins] {
        if {[lindex $entry 1] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    lappend rows [list "``[dict get $lef name]``" [um [dict get $lef width]] [um [dict get $lef height]] \
        [llength [pin_rows $lef]] $signal_pins]
}
append text [list_table "30 20 20 15 15" {Level {Width (um)} {Height (um)} {Pin runs} {Signal pins}} $rows]
foreach lef $levels {
    append text "\n" [level_text $lef]
}

set temporary "$output.new"
set handle [open $temporary w]
puts -nonewline $handle $text
close $handle
file rename -force $temporary $output
puts "pin_map: $output from $top_lef and $port_lef"
