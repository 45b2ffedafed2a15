# ============================================================
# macros.tcl  top partitions, bank SRAMs, keep-outs, edge bands
# ============================================================

source flow/lib/setup.tcl
source flow/mce_top/geometry.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [mce_top_geometry]
lassign [dict get $geometry core]  x0 y0 x1 y1
lassign [dict get $geometry spine] spine_x0 spine_y0 spine_x1 spine_y1
set gap 1.08

# ---------------- partitions ----------------

set partitions [mce_instances_of mce_port]
if {[llength $partitions] != 8} {
    utl::error FLW 940 "macros: expected 8 partitions, found [llength $partitions]"
}
foreach name $partitions {
    regexp {([0-9]+)$} $name -> index
    lassign [mce_top_partition_place $geometry $index] x y orientation
    mce_place_macro $name $x $y $orientation
}

# ---------------- bank SRAMs ----------------

# The spine holds, west to east, bank 0's SRAMs, the roots, registers and fence unit, bank 0, the crossbar and
# drain, bank 1, and bank 1's SRAMs. Each bank's SRAMs stand against the core's end, since over an SRAM only M6
# runs east to west: with bank 0's pair east of the west zone, the west zone's traffic, the outer partitions'
# ingress buses and both SRAMs' pin wires crossed it together, and global routing did not converge there.
set data_srams   [mce_instances_of fakeram7_64x256]
set record_srams [mce_instances_of fakeram7_64x28]
lassign [mce_macro_size [lindex $data_srams 0]]   data_width   data_height
lassign [mce_macro_size [lindex $record_srams 0]] record_width record_height

# Upright, a 64x256 is data_width wide; the pair's channel and the column of four 64x28 stand beside it.
set bank_macros [expr {2 * $data_width + $::env(MCE_SRAM_CHANNEL) + $record_width + 3 * $gap}]
set bank_0_start $spine_x0
set bank_1_end   $spine_x1

# Each bank's pair stands upright (R0 and MY) at mid-height of the spine, facing each other across a channel
# that takes both SRAMs' pins, so that the partitions' inner pins above and below stay open. Turned (R90 and
# MXR90), the first pin of every 64x256 had no access point (DRT-0073), 48 nm from the corner on an edge that
# runs along M4. The record column stands on the logic side, pins toward it.
proc mce_place_bank {bank x_start data_srams record_srams} {
    upvar data_height data_height data_width data_width record_width record_width record_height record_height \
          spine_y0 spine_y0 spine_y1 spine_y1 gap gap
    set data   [lsort -dictionary [lsearch -all -inline -glob $data_srams "u_bank_${bank}*"]]
    set record [lsort -dictionary [lsearch -all -inline -glob $record_srams "u_bank_${bank}*"]]
    if {[llength $data] != 2 || [llength $record] != 4} {
        utl::error FLW 941 "macros: bank $bank has [llength $data] data and [llength $record] record SRAMs"
    }
    set middle   [expr {($spine_y0 + $spine_y1) / 2.0}]
    set data_y   [mce_snap [expr {$middle - $data_height / 2.0}] 0.54]
    set column   [expr {4 * $record_height + 3 * $gap}]
    set record_y [mce_snap [expr {$middle - $column / 2.0}] 0.54]
    set channel  $::env(MCE_SRAM_CHANNEL)

    # Bank 0 runs outer SRAM (pins east), channel, inner SRAM (pins west), records from west to east; bank 1 the
    # mirror image.
    if {$bank == 0} {
        set outer_x           [mce_snap [expr {$x_start + $gap}] 0.432]
        set inner_x           [mce_snap [expr {$outer_x + $data_width + $channel}] 0.432]
        set column_x          [mce_snap [expr {$inner_x + $data_width + $gap}] 0.432]
        set orientation       MY
        set outer_orientation MY
        set inner_orientation R0
    } else {
        set column_x          [mce_snap [expr {$x_start + $gap}] 0.432]
        set inner_x           [mce_snap [expr {$column_x + $record_width + $gap}] 0.432]
        set outer_x           [mce_snap [expr {$inner_x + $data_width + $channel}] 0.432]
        set orientation       R0
        set outer_orientation R0
        set inner_orientation MY
    }
    mce_place_macro [lindex $data 0] $outer_x $data_y $outer_orientation
    mce_place_macro [lindex $data 1] $inner_x $data_y $inner_orientation

    set row 0
    foreach name $record {
        mce_place_macro $name $column_x [mce_snap [expr {$record_y + $row * ($record_height + $gap)}] 0.54] $orientation
        incr row
    }
}

mce_place_bank 0 $bank_0_start $data_srams $record_srams
mce_place_bank 1 [expr {$bank_1_end - $bank_macros}] $data_srams $record_srams

# A halo keeps standard cells a gap away from every SRAM edge. It is held as the distance on each side.
set reach [expr {round($gap * $dbu)}]
foreach name [concat $data_srams $record_srams] {
    odb::dbBox_create [$block findInst $name] $reach $reach $reach $reach
}

# ---------------- keep-outs ----------------

# The first routed top kept one M2 spacing violation at a pin of bank 0's inner data SRAM, beside a cell at the
# halo's edge. Cells are kept MCE_SRAM_PIN_KEEPOUT from each SRAM's pin edge, so that every pin's access stays
# clear of cell wiring. The row's end cap, which the tap cell step puts at the row halo's edge rounded out to the
# site grid, stays outside the keep-out, since a blockage over it fails the placement check (880 end caps); two
# end cap widths cover the rounding.
set keepout $::env(MCE_SRAM_PIN_KEEPOUT)
set end_cap [expr {$::env(MACRO_ROWS_HALO_X) + 2 * [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / double($dbu)}]
foreach name [concat $data_srams $record_srams] {
    set inst [$block findInst $name]
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
    }
    set box   [$inst getBBox]
    set left  [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set pin_x [expr {$sum / $pins / $dbu}]
    if {$pin_x - $left < $right - $pin_x} {
        mce_keepout [expr {$left - $keepout}] [expr {[$box yMin] / double($dbu)}] [expr {$left - $end_cap}] \
            [expr {[$box yMax] / double($dbu)}]
    } else {
        mce_keepout [expr {$right + $end_cap}] [expr {[$box yMin] / double($dbu)}] [expr {$right + $keepout}] \
            [expr {[$box yMax] / double($dbu)}]
    }
}


# A strip along each partition's inner edge keeps its pins reachable.
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set left  [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {[$box yMin] > ($y0 + 1.0) * $dbu} {
        set edge [expr {[$box yMin] / double($dbu)}]
        mce_keepout $left [expr {$edge - $gap}] $right $edge
    } else {
        set edge [expr {[$box yMax] / double($dbu)}]
        mce_keepout $left $edge $right [expr {$edge + $gap}]
    }
}

# ---------------- edge bands and channels ----------------

# The rows beside the die edges and between partitions are for the link ports' buffers and repair buffers. Hard
# blockages over those rows keep the global placer's logic in the spine, and release_bands.tcl lifts them before
# legalization, which then puts the port buffers next to their pins. Each blockage stops at the partitions' row
# halo. Soft blockages, a spine region, and these blockages together with a region for the fence registers each
# stopped the global placer (GPL-0304), so the fence registers are fixed at their pins instead (fence_place.tcl).
set band [dict get $geometry band]
set halo $::env(MACRO_ROWS_HALO_X)
mce_keepout $x0 $y0 $x1 [expr {$y0 + $band - $halo}]
mce_keepout $x0 [expr {$y1 - $band + $halo}] $x1 $y1
foreach row {{0 1 2 3} {4 5 6 7}} {
    set bottom [expr {[lindex $row 0] < 4 ? $spine_y1 + $halo : $y0 + $band + $halo}]
    set top    [expr {[lindex $row 0] < 4 ? $y1 - $band - $halo : $spine_y0 - $halo}]
    set left   $x0
    foreach index $row {
        set box   [[$block findInst u_port_$index] getBBox]
        set right [expr {[$box xMin] / double($dbu) - $halo}]
        if {$right > $left} {
            mce_keepout $left $bottom $right $top
        }
        set left [expr {[$box xMax] / double($dbu) + $halo}]
    }
    if {$x1 > $left} {
        mce_keepout $left $bottom $x1 $top
    }
}
