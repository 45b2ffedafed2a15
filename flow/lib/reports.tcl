# ============================================================
# reports.tcl  stage reports, layout and congestion pictures
# ============================================================

# ---------------- cells ----------------

proc mce_report_cells {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 flops 0 scan_flops 0 latches 0 clock_gates 0 buffers 0 macros 0 taps 0]
    set flavours [dict create L 0 R 0 SL 0]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        set area [expr {$area + [$master getArea] / double($dbu * $dbu)}]
        if {[regexp {^(DFF|SDF)} $name]} {
            dict incr counts flops
        }
        if {[string match SDF* $name]} {
            dict incr counts scan_flops
        }
        if {[regexp {^(DLL|DHL)} $name]} {
            dict incr counts latches
        }
        if {[string match ICG* $name]} {
            dict incr counts clock_gates
        }
        if {[regexp {^(BUF|HB[0-9])} $name]} {
            dict incr counts buffers
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            dict incr flavours $flavour
        }
    }

    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set die  [$block getDieArea]

    set out [open $file w]
    puts $out [format "%-24s %s" design [$block getName]]
    dict for {key value} $counts {
        puts $out [format "%-24s %d" $key $value]
    }
    puts $out [format "%-24s %.1f" cell_area_um2 $area]
    puts $out [format "%-24s %.1f" macro_area_um2 [mce_macro_area]]
    puts $out [format "%-24s %.2f x %.2f" die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $out [format "%-24s %.1f" core_area_um2 $core_area]
    set cells [dict get $counts cells]
    dict for {flavour value} $flavours {
        puts $out [format "%-24s %d (%.1f%%)" vt_$flavour $value [expr {$cells ? 100.0 * $value / $cells : 0}]]
    }
    close $out
}

# ---------------- timing ----------------

proc mce_report_timing {file scene} {
    set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 200 -endpoint_path_count 1]
    set ranked {}
    foreach path $paths {
        lappend ranked [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                            [get_full_name [get_property $path endpoint]]]
    }
    set out [open $file w]
    puts $out "scene $scene, five worst setup endpoints (ps)"
    set worst [lsort -unique -index 2 [lsort -real -decreasing -index 0 $ranked]]
    foreach entry [lrange [lsort -real -index 0 $worst] 0 4] {
        puts $out [format "%8.1f  %-60s -> %s" {*}$entry]
    }
    close $out

    report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay max -scenes $scene -group_path_count 30 -endpoint_path_count 1 \
        -format end >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
}

# ---------------- congestion ----------------

# Routing usage of the trial route at each SRAM column of the spine, from the congestion map's bins (usage over
# capacity in percent, over 100 where a bin overflows). A column is the x span of SRAMs that overlap in x, taken
# between the partition rows, since the partitions' own bins read as full.
proc mce_report_column_usage {map_file file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set y_low  [expr {[$core yMin] / double($dbu)}]
    set y_high [expr {[$core yMax] / double($dbu)}]
    set middle [expr {($y_low + $y_high) / 2.0}]

    set spans {}
    set rows  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box    [$inst getBBox]
        if {[$master getName] eq "mce_port"} {
            set rows 1
            if {[$box yMax] / double($dbu) < $middle} {
                set y_low [expr {max($y_low, [$box yMax] / double($dbu))}]
            } else {
                set y_high [expr {min($y_high, [$box yMin] / double($dbu))}]
            }
        } elseif {[string match fakeram* [$master getName]]} {
            lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }

    # Overlapping spans merge into one column
    set columns {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x1 x2
        if {[llength $columns] > 0 && $x1 <= [lindex $columns end 1]} {
            lset columns end 1 [expr {max($x2, [lindex $columns end 1])}]
        } else {
            lappend columns [list $x1 $x2]
        }
    }

    set whole   [expr {$rows ? "spine" : "core"}]
    set regions [list [list $whole 0 1e9]]
    set index 0
    foreach column $columns {
        lappend regions [list column_$index {*}$column]
        incr index
    }
    set figures [dict create]
    foreach region $regions {
        dict set figures [lindex $region 0] [list 0 0 0.0]
    }

    set in [open $map_file]
    gets $in header
    while {[gets $in line] >= 0} {
        lassign [split $line ,] x1 y1 x2 y2 value
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        if {$y < $y_low || $y > $y_high} {
            continue
        }
        foreach region $regions {
            lassign $region name low high
            if {$x >= $low && $x <= $high} {
                lassign [dict get $figures $name] bins over worst
                incr bins
                if {$value > 100.0} {
                    incr over
                }
                dict set figures $name [list $bins $over [expr {max($worst, $value)}]]
            }
        }
    }
    close $in

    set out [open $file w]
    puts $out [format "Trial route usage per gcell over y %.1f to %.1f um (the %s)" $y_low $y_high $whole]
    puts $out [format "%-10s %16s %8s %10s %10s" region x_span_um bins over_100% worst_%]
    foreach region $regions {
        lassign $region name low high
        set span [expr {$name eq $whole ? "all" : [format "%.1f-%.1f" $low $high]}]
        lassign [dict get $figures $name] bins over worst
        puts $out [format "%-10s %16s %8d %10d %10.0f" $name $span $bins $over $worst]
    }
    if {[llength $columns] == 0} {
        puts $out "No SRAMs at this level, so no SRAM columns."
    }
    close $out
}

# ---------------- pictures ----------------

proc mce_save_pictures {directory stem} {
    file mkdir $directory
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                   [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    # Cells of a few hundred nanometres are drawn only at a fine scale, so the pictures are drawn 2,400 pixels
    # wide and reduced.
    set resolution [expr {[$die dx] / double($dbu) / 2400.0}]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false

    # The supply rails and straps would hide the cells.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -area $area -resolution $resolution $directory/${stem}_layout.png
    mce_shrink_picture $directory/${stem}_layout.png

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -area $area -resolution $resolution $directory/${stem}_congestion.png
    mce_shrink_picture $directory/${stem}_congestion.png
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

# Reduced to 480 pixels wide and a palette of 64 colours, each picture stays under 300 KB.
proc mce_shrink_picture {file} {
    exec convert $file -resize 480x -strip -colors 64 PNG8:$file
}
