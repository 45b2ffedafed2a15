# ============================================================
# floorplan.tcl  port partition outline from its cell area
# ============================================================

source flow/lib/setup.tcl

# ---------------- outline ----------------

set synth_area   [mce_cell_area]
set scan_area    [mce_scan_swap_area]
set cell_area    [expr {$synth_area + $scan_area}]
set core_area    [expr {$cell_area / ($::env(MCE_UTILIZATION) / 100.0)}]
set margin       $::env(MCE_CORE_MARGIN)
set channel      $::env(MCE_CHANNEL)

# Top core width from: width * width / aspect = 8 outlines + top area / top utilization
set top_area     [expr {8 * $core_area + $::env(MCE_TOP_AREA) / ($::env(MCE_TOP_UTILIZATION) / 100.0)}]
set top_width    [expr {sqrt($top_area * $::env(MCE_TOP_ASPECT))}]
set die_width    [mce_snap [expr {($top_width - 5 * $channel) / 4.0}] 0.216]
set core_width   [expr {$die_width - 2 * $margin}]

# Rows come in pairs, so that a mirrored copy keeps its rails on the top's rows.
set core_height  [mce_snap_up [expr {$core_area / $core_width}] 0.54]
set die_height   [expr {$core_height + 2 * $margin}]
set derived      [list $die_width $die_height]

# The outline froze with the RTL, and the die area is a goal since. RTL changed after the freeze keeps it, and
# the start utilization follows.
if {$::env(MCE_FROZEN_OUTLINE) ne ""} {
    lassign $::env(MCE_FROZEN_OUTLINE) die_width die_height
    set core_width  [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/outline.txt w]
puts $out [format "%-20s %10.1f um2" "synthesized area" $synth_area]
puts $out [format "%-20s %10.1f um2" "scan swap adds" $scan_area]
puts $out [format "%-20s %10.1f um2" "cell area"   $cell_area]
puts $out [format "%-20s %10.1f um2" "core at $::env(MCE_UTILIZATION)%" $core_area]
puts $out [format "%-20s %10.1f um"  "top core width" $top_width]
puts $out [format "%-20s %10.3f x %.3f um" "derived outline" {*}$derived]
puts $out [format "%-20s %10.3f x %.3f um" "outline" $die_width $die_height]
puts $out [format "%-20s %10.1f %%" "utilization" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $out
utl::info FLW 920 "outline: [format %.3f $die_width] x [format %.3f $die_height] um for [format %.0f $cell_area] um2 of cells"
