# ============================================================
# floorplan.tcl  outline, pin, macro and keep-out helpers
# ============================================================

# ---------------- areas ----------------

proc mce_cell_area {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getArea]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    expr {$area / ($dbu * $dbu)}
}

# Area that the scan swap adds: each DFFHQN becomes the SDFH of its drive and flavour after the floorplan, so
# the outline is sized for the scan flops. Instances that match keep_plain stay plain flops.
proc mce_scan_swap_area {{keep_plain {}}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set added 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
            continue
        }
        if {[mce_matches_any [$inst getName] $keep_plain]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
        set added [expr {$added + [$scan_master getArea] - [$master getArea]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    expr {$added / ($dbu * $dbu)}
}

proc mce_matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc mce_macro_area {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [$master getArea]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    expr {$area / ($dbu * $dbu)}
}

# ---------------- grids ----------------

proc mce_snap {value pitch} {
    expr {round(double($value) / $pitch) * $pitch}
}

proc mce_snap_up {value pitch} {
    expr {ceil(double($value) / $pitch - 1e-9) * $pitch}
}

proc mce_snap_down {value pitch} {
    expr {floor(double($value) / $pitch + 1e-9) * $pitch}
}

# ---------------- ports ----------------

# Port names that match the patterns, in pattern order and then in bit order.
proc mce_ports {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set keyed {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                set index 0
                regexp {\[([0-9]+)\]$} $name -> index
                regsub {\[[0-9]+\]$} $name {} base
                lappend keyed [list $base $index $name]
            }
        }
        foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# Spreads pins evenly over [from, to] um of one die edge, on the layer's tracks, in list order.
proc mce_place_pin_row {names edge from to layer} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set tech   [[ord::get_db] getTech]
    set die    [$block getDieArea]
    set pitch  [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
    set width  [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set offset [expr {$pitch / 4.0}]
    set step   [expr {($to - $from) / double($count)}]
    if {$step < 2 * $pitch} {
        utl::error FLW 910 "pins: [llength $names] pins do not fit on $layer between $from and $to um"
    }
    set x_max [expr {[$die xMax] / double($dbu)}]
    set y_max [expr {[$die yMax] / double($dbu)}]
    set length [expr {4 * $width}]

    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        set track [expr {[mce_snap [expr {$position - $offset}] $pitch] + $offset}]
        switch -- $edge {
            north {
                set location [list $track $y_max]
                set size     [list $width $length]
            }
            south {
                set location [list $track 0]
                set size     [list $width $length]
            }
            west {
                set location [list 0 $track]
                set size     [list $length $width]
            }
            east {
                set location [list $x_max $track]
                set size     [list $length $width]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# ---------------- macros ----------------

proc mce_place_macro {name x y orient} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 911 "macro $name not found"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc mce_macro_size {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[$block findInst $name] getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Instances of a master, sorted by name.
proc mce_instances_of {master_pattern} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}

# ---------------- keep-outs ----------------

proc mce_keepout {x1 y1 x2 y2 {soft 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
                      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
    return $blockage
}

# ---------------- regions ----------------

# Keeps the named instances inside a box, others may share it. The box is shrunk onto the site and row grid,
# since the legalizer fills whole sites and a cell across the edge fails the region check.
proc mce_region {name x1 y1 x2 y2 insts} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set x1     [mce_snap_up   $x1 0.054]
    set y1     [mce_snap_up   $y1 0.27]
    set x2     [mce_snap_down $x2 0.054]
    set y2     [mce_snap_down $y2 0.27]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $region
}
