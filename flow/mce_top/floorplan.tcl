# ============================================================
# floorplan.tcl  top outline from its cells, SRAMs and blocks
# ============================================================

source flow/lib/setup.tcl

# ---------------- areas ----------------

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set master    [[ord::get_db] findMaster mce_port]
set width     [expr {[$master getWidth] / double($dbu)}]
set height    [expr {[$master getHeight] / double($dbu)}]
set outline   [expr {$width * $height}]

# The cfg_clk divider stays a plain flop, because its output is a clock.
set cell_area [mce_scan_swap_area $::env(MCE_PLAIN_FLOPS)]
set sram_area 0.0
set blocks    0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set area [expr {[$cell getArea] / double($dbu * $dbu)}]
    if {[$cell getName] eq "mce_port"} {
        incr blocks
    } elseif {[$cell isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---------------- outline ----------------

# The top's utilization counts its cells and SRAMs over the core less the partitions' outlines.
set placeable [expr {($cell_area + $sram_area) / ($::env(MCE_UTILIZATION) / 100.0)}]
set total     [expr {$blocks * $outline + $placeable}]
set core_width [expr {sqrt($total * $::env(MCE_ASPECT))}]

# Channels wider than the limit give the width back to the height.
set channel [expr {($core_width - 4 * $width) / 5.0}]
if {$channel > $::env(MCE_MAX_CHANNEL)} {
    set channel    $::env(MCE_MAX_CHANNEL)
    set core_width [expr {4 * $width + 5 * $channel}]
}
set core_width  [mce_snap_down $core_width 0.432]
set core_height [mce_snap_up [expr {$total / $core_width}] 0.54]
set margin      $::env(MCE_CORE_MARGIN)
set derived     [list $core_width $core_height]

# The outline froze with the RTL, and the die area is a goal since. RTL changed after the freeze keeps it, and
# the start utilization follows.
if {$::env(MCE_FROZEN_CORE) ne ""} {
    lassign $::env(MCE_FROZEN_CORE) core_width core_height
}

set ::env(DIE_AREA)  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

set spine [expr {$core_height - 2 * ($height + $::env(MCE_EDGE_BAND))}]
file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/outline.txt w]
puts $out [format "%-26s %10.1f um2" "top cell area, scan flops" $cell_area]
puts $out [format "%-26s %10.1f um2" "SRAM area"                $sram_area]
puts $out [format "%-26s %10.1f um2" "partition outlines"       [expr {$blocks * $outline}]]
puts $out [format "%-26s %10.1f um2" "placeable at $::env(MCE_UTILIZATION)%" $placeable]
puts $out [format "%-26s %10.3f x %.3f um" "derived core"       {*}$derived]
puts $out [format "%-26s %10.3f x %.3f um" "core"               $core_width $core_height]
puts $out [format "%-26s %10.3f" "aspect"                       [expr {$core_width / $core_height}]]
puts $out [format "%-26s %10.3f x %.3f um" "partition"          $width $height]
puts $out [format "%-26s %10.3f um" "channel"                   [mce_snap_down [expr {($core_width - 4 * $width) / 5.0}] 0.432]]
puts $out [format "%-26s %10.3f um" "spine height"              $spine]
puts $out [format "%-26s %10.1f %%" "utilization" \
               [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height - $blocks * $outline)}]]
close $out
utl::info FLW 930 "outline: core [format %.3f $core_width] x [format %.3f $core_height] um, spine [format %.1f $spine] um"
