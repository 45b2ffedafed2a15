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
# The buffers and inverters between a fence output and its register go with it. Left where the placement repair
# put them, beside the register's first site, they took a top trial's fence_ack_source[1] from its register at the
# west edge 75 um east to one buffer and back, and its global route through the north edge, 580 ps of wire. An
# input's buffers may also feed logic inside the spine, and they stay.
proc mce_fence_buffers {net} {
    set found {}
    while {[set driver [mce_net_driver $net]] ne "" && [mce_is_buffer [[$driver getInst] getMaster]]} {
        lappend found [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $found
}

set fence_flops {}
set fence_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match fence_* [$bterm getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set source [mce_source_inst [$bterm getNet]]
        if {$source ne "" && [[$source getMaster] isSequential]} {
            lappend fence_flops $source
            lappend fence_buffers {*}[mce_fence_buffers [$bterm getNet]]
        }
    } else {
        lappend fence_flops {*}[mce_sink_flops [$bterm getNet]]
    }
}
set fence_flops   [lsort -unique $fence_flops]
set fence_buffers [lsort -unique $fence_buffers]
# Bank 0's outer SRAM stands against the west edge below the fence pins: a register that would land on it goes
# to the strip above it.
set west_macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $reach && [$inst getHalo] ne "NULL"} {
        lappend west_macros [list $box [[$inst getHalo] yMax]]
    }
}
set moved 0
foreach inst [concat $fence_flops $fence_buffers] {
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
    incr moved
}
utl::info FLW 945 [format "macros: %d fence registers and %d buffers between them and their output pins, %d moved within %.1f um of the west edge" \
    [llength $fence_flops] [llength $fence_buffers] $moved [expr {$::env(MCE_FENCE_REACH) / 2.0}]]
