# ============================================================
# release_bands.tcl  band blockages lifted, fence registers moved
# ============================================================

source flow/lib/setup.tcl
source flow/mce_top/geometry.tcl

# The global placer has kept the logic in the spine. The blockages outside it are removed, so that the legalizer
# puts the link ports' buffers and repair buffers in the rows beside their pins.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [mce_top_geometry]
lassign [dict get $geometry spine] spine_x0 spine_y0 spine_x1 spine_y1
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= round($spine_y0 * $dbu) || [$box yMin] >= round($spine_y1 * $dbu)} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
utl::info FLW 944 "macros: $removed band and channel blockages lifted"

# ---------------- fence registers ----------------

# The fence registers, fixed at the west edge before the global placer (fence_place.tcl), go to the legalizer.
# The buffers and inverters between a fence output and its register join them there. Left where the placement
# repair put them, beside the register's first site, they took a top trial's fence_ack_source[1] from its
# register at the west edge 75 um east to one buffer and back, and its global route through the north edge,
# 580 ps of wire. An input's buffers may also feed logic inside the spine, and they stay.
source flow/mce_top/fence.tcl

set reach   [mce_fence_reach $block]
set flops   {}
set buffers {}
foreach pair [mce_fence_registers $block] {
    lassign $pair flop bterm
    lappend flops $flop
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend buffers {*}[mce_fence_buffers [$bterm getNet]]
    }
}
set flops   [lsort -unique $flops]
set buffers [lsort -unique $buffers]
set moved 0
foreach inst [concat $flops $buffers] {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    if {$x <= $reach} {
        continue
    }
    $inst setLocation $reach [mce_fence_height $block $reach $y]
    incr moved
}
utl::info FLW 945 [format "macros: %d fence registers and %d buffers between them and their output pins, %d moved within %.1f um of the west edge" \
    [llength $flops] [llength $buffers] $moved [expr {$::env(MCE_FENCE_REACH) / 2.0}]]
