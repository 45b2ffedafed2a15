# ============================================================
# keepout_taps.tcl  well taps along the SRAM pin keep-outs
# ============================================================

source flow/lib/setup.tcl

# The pin keep-out along each SRAM blocks the sites of its rows, so the filler step leaves them empty and each
# row's n-well stops at the keep-out. In the channel between a bank's data SRAMs both ends of every row are
# blocked, and the only taps of those rows are the end caps at the halo's edge, so the cells between the two
# keep-outs sit on n-wells that reach no tap. Each row that a keep-out crosses gets a tap on the keep-out's last
# sites on the side where the row goes on, and the keep-out gives up that tap's width. A tap has no signal pin,
# so standard cells stay as far from the SRAM's pins as before, and on a placed design no cell has to move.
set block     [ord::get_db_block]
if {[$block findInst KEEPOUT_TAP_0] ne "NULL"} {
    utl::info FLW 952 "keep-out taps: already placed"
    return
}
set dbu       [$block getDbUnitsPerMicron]
set tap       [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap getWidth]
set reach     [expr {round($::env(MCE_SRAM_PIN_KEEPOUT) * $dbu)}]

# ---------------- keep-outs ----------------

# A pin keep-out is a hard blockage as tall as its SRAM, within reach of one of its sides. Each is listed with
# the side on which its rows go on.
set keepouts {}
foreach name [mce_instances_of fakeram*] {
    set box [[$block findInst $name] getBBox]
    foreach blockage [$block getBlockages] {
        set edge [$blockage getBBox]
        if {[$blockage isSoft] || [$edge yMin] != [$box yMin] || [$edge yMax] != [$box yMax]} {
            continue
        }
        if {[$edge xMax] <= [$box xMin] && [$edge xMin] >= [$box xMin] - $reach} {
            lappend keepouts [list $blockage west]
        } elseif {[$edge xMin] >= [$box xMax] && [$edge xMax] <= [$box xMax] + $reach} {
            lappend keepouts [list $blockage east]
        }
    }
}
if {[llength $keepouts] == 0} {
    utl::error FLW 950 "keep-out taps: no SRAM pin keep-out found"
}

# ---------------- taps ----------------

set placed 0
foreach entry $keepouts {
    lassign $entry blockage open
    set edge [$blockage getBBox]
    lassign [list [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]] x0 y0 x1 y1
    set inner [expr {$open eq "east" ? $x1 : $x0}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $y1 || [$row_box yMax] <= $y0} {
            continue
        }
        set site   [[$row getSite] getWidth]
        set origin [$row_box xMin]
        if {$open eq "east"} {
            set x [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site - $tap_width}]
        } else {
            set x [expr {$origin + (($x0 - $origin) / $site) * $site}]
        }
        if {$x < $origin || $x + $tap_width > [$row_box xMax] || $x < $x0 - $tap_width || $x > $x1} {
            continue
        }
        set inst [odb::dbInst_create $block $tap "KEEPOUT_TAP_$placed"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus LOCKED
        set inner [expr {$open eq "east" ? min($inner, $x) : max($inner, $x + $tap_width)}]
        incr placed
    }

    # The keep-out stops at the taps.
    odb::dbBlockage_destroy $blockage
    if {$open eq "east"} {
        odb::dbBlockage_create $block $x0 $y0 $inner $y1
    } else {
        odb::dbBlockage_create $block $inner $y0 $x1 $y1
    }
}
utl::info FLW 951 "keep-out taps: $placed taps along [llength $keepouts] SRAM pin keep-outs"
