# ==============================================================
# floorplan_fault.tcl  placed partition with a planted floorplan fault
# ==============================================================
#
# openroad -exit -no_init tests/cases/floorplan_fault.tcl with MCE_PLACED (input) and MCE_FAULTY (output).
# The receive valid pin moves to the inner edge and one flop leaves chain 2.

set db [odb::dbDatabase_create]
odb::read_db $db $::env(MCE_PLACED)
set block [[$db getChip] getBlock]
set die   [$block getDieArea]

# ---------------- pin on the wrong edge ----------------

set bpin [lindex [[$block findBTerm rx_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + [$die dx] / 3}]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]

# ---------------- broken chain ----------------

set net [[$block findBTerm "scan_in\[2\]"] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        break
    }
}

odb::write_db $db $::env(MCE_FAULTY)
