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

# ---------------- pictures ----------------

proc mce_save_pictures {directory stem} {
    file mkdir $directory
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                   [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set resolution [expr {[$die dx] / double($dbu) / 640.0}]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false

    # Rails and M5 straps would hide the cells.
    foreach layer {M1 M2 M5} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -area $area -resolution $resolution $directory/${stem}_layout.png

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -area $area -resolution $resolution $directory/${stem}_congestion.png
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

