# ============================================================
# geometry.tcl  top floorplan figures from the core and blocks
# ============================================================

# Partition places, the spine and its zones, derived from the core box and the partition's outline. Every hook
# of the top calls this, so that pins, macros and keep-outs agree. A band of rows between each partition row and
# the die edge holds the link ports' buffers.
proc mce_top_geometry {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]

    set master [[ord::get_db] findMaster mce_port]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    # Four partitions span the core with equal channels between them; what is left goes to both ends. Places
    # stay on a grid of 0.432 um, which holds both the sites and the M5 tracks.
    set channel [mce_snap_down [expr {(($x1 - $x0) - 4 * $width) / 5.0}] 0.432]
    set end     [mce_snap [expr {(($x1 - $x0) - 4 * $width - 3 * $channel) / 2.0}] 0.432]
    set lefts {}
    for {set i 0} {$i < 4} {incr i} {
        lappend lefts [expr {$x0 + $end + $i * ($width + $channel)}]
    }

    set band $::env(MCE_EDGE_BAND)
    dict create core [list $x0 $y0 $x1 $y1] width $width height $height channel $channel lefts $lefts band $band \
        spine [list $x0 [expr {$y0 + $band + $height}] $x1 [expr {$y1 - $band - $height}]]
}

# Partition i: {x y orientation}. The northern row is u_port_0 to 3, the southern row 4 to 7, mirrored.
proc mce_top_partition_place {geometry index} {
    set lefts [dict get $geometry lefts]
    lassign [dict get $geometry core] x0 y0 x1 y1
    set band [dict get $geometry band]
    if {$index < 4} {
        return [list [lindex $lefts $index] [expr {$y1 - $band - [dict get $geometry height]}] R0]
    }
    return [list [lindex $lefts [expr {$index - 4}]] [expr {$y0 + $band}] MX]
}
