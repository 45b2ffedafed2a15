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

# The fence interface leaves about 320 ps for wire and the first flop, so its registers are moved within reach of
# the west pins, at their own height, and the legalizer then finds them a site.
lassign [dict get $geometry core] x0 y0 x1 y1
set reach [expr {round(($x0 + $::env(MCE_FENCE_REACH) / 2.0) * $dbu)}]
set fence_flops {}
foreach bterm [$block getBTerms] {
    if {![string match fence_* [$bterm getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set source [mce_source_inst [$bterm getNet]]
        if {$source ne "" && [[$source getMaster] isSequential]} {
            lappend fence_flops $source
        }
    } else {
        lappend fence_flops {*}[mce_sink_flops [$bterm getNet]]
    }
}
set fence_flops [lsort -unique $fence_flops]
# Bank 0's outer SRAM stands against the west edge below the fence pins: a register that would land on it goes
# to the strip above it.
set west_macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $reach && [$inst getHalo] ne "NULL"} {
        lappend west_macros [list $box [[$inst getHalo] yMax]]
    }
}
foreach inst $fence_flops {
    lassign [$inst getLocation] x y
    if {$x <= $reach} {
        continue
    }
    foreach macro $west_macros {
        lassign $macro box halo
        if {$y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set y [expr {[$box yMax] + $halo}]
        }
    }
    $inst setLocation $reach $y
}
utl::info FLW 945 "macros: [llength $fence_flops] fence registers moved within [expr {$::env(MCE_FENCE_REACH) / 2.0}] um of the west edge"
