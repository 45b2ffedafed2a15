# ============================================================
# fence_place.tcl  fence port registers fixed before placement
# ============================================================

source flow/lib/setup.tcl
source flow/mce_top/geometry.tcl
source flow/mce_top/fence.tcl

# Moved to the west edge only after the global placer, the registers left their input and next-state logic in
# the spine: a trial's fence_req_valid ran from its pin 120 um east to its buffer and gates and back to the
# capture register. Fixed at their pins first, they draw that logic west with them. The detailed placement
# hook releases them to the legalizer.
set block  [ord::get_db_block]
set reach  [mce_fence_reach $block]
set placed {}
foreach pair [mce_fence_registers $block] {
    lassign $pair flop bterm
    if {[lsearch -exact $placed $flop] >= 0} {
        continue
    }
    set box [$bterm getBBox]
    set y   [mce_fence_height $block $reach [expr {([$box yMin] + [$box yMax]) / 2}]]
    $flop setLocation $reach $y
    $flop setPlacementStatus FIRM
    lappend placed $flop
}
utl::info FLW 900 "place: [llength $placed] fence registers fixed at their pins' height, [expr {$reach / double([$block getDbUnitsPerMicron])}] um from the west edge"
