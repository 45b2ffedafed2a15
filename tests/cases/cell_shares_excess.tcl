# ==============================================================
# cell_shares_excess.tcl  level with planted hold and SLVT excess
# ==============================================================

# Reads MCE_ODB and writes MCE_FAULTY. The added SLVT buffers carry repair_timing's hold names, so the level exceeds
# both the hold-buffer and the SLVT limits.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(MCE_ODB)
set block [[$db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

# ---------------- present shares ----------------

set cells     0
set cell_area 0.0
set slvt      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# ---------------- planted cells ----------------

# Enough buffers for 20% of the area to be hold cells and 40% of the cells to be SLVT.
set buffer      [$db findMaster BUFx2_ASAP7_75t_SL]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set for_hold    [expr {int(ceil(0.25 * $cell_area / $buffer_area))}]
set for_slvt    [expr {int(ceil((0.4 * $cells - $slvt) / 0.6))}]
set count       [expr {max($for_hold, $for_slvt)}]

for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer "hold[expr {900000 + $index}]"
}

odb::write_db $db $::env(MCE_FAULTY)
