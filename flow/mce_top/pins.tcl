# ============================================================
# pins.tcl  top level pin placement
# ============================================================

source flow/lib/setup.tcl
source flow/mce_top/geometry.tcl

set geometry [mce_top_geometry]
set width    [dict get $geometry width]
lassign [dict get $geometry spine] spine_x0 spine_y0 spine_x1 spine_y1

# ---------------- port links ----------------

# Each port's link pins sit on the die edge beyond its partition, in the partition's own order, so that every
# link wire runs straight to the partition's outer edge.
for {set port 0} {$port < 8} {incr port} {
    lassign [mce_top_partition_place $geometry $port] left bottom orientation
    set edge [expr {$port < 4 ? "north" : "south"}]

    set rx_pins   [mce_ports [list rx${port}_valid rx${port}_ready rx${port}_group* rx${port}_addr* rx${port}_be* \
                                 rx${port}_data*]]
    set link_pins [mce_ports [list lnk_rst_n_$port lnk_clk_$port]]
    set tx_pins   [mce_ports [list tx${port}_valid tx${port}_ready tx${port}_sop tx${port}_eop tx${port}_length* \
                                 tx${port}_first_be* tx${port}_last_be* tx${port}_group* tx${port}_addr* tx${port}_data*]]

    mce_place_pin_row $rx_pins   $edge [expr {$left + 0.02 * $width}] [expr {$left + 0.47 * $width}] M5
    mce_place_pin_row $link_pins $edge [expr {$left + 0.47 * $width}] [expr {$left + 0.53 * $width}] M5
    mce_place_pin_row $tx_pins   $edge [expr {$left + 0.53 * $width}] [expr {$left + 0.98 * $width}] M5
}

# ---------------- west edge ----------------

# Bank 0's outer SRAM stands against the west edge at mid-height of the spine, so the west pins sit in the
# strips above and below it: the AXI4-Lite slave's pins and then the clock and reset in the southern strip, the
# fence interface in the northern one.
set middle      [expr {($spine_y0 + $spine_y1) / 2.0}]
set sram_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strip_south [expr {$middle - $sram_height / 2.0 - 2.16}]
set strip_north [expr {$middle + $sram_height / 2.0 + 2.16}]

set cfg_pins   [mce_ports {cfg_awvalid cfg_awready cfg_awaddr* cfg_wvalid cfg_wready cfg_wdata* cfg_wstrb*
                           cfg_bvalid cfg_bready cfg_bresp* cfg_arvalid cfg_arready cfg_araddr* cfg_rvalid
                           cfg_rready cfg_rdata* cfg_rresp* cfg_phase}]
set root_pins  [mce_ports {core_rst_n test_mode core_clk scan_clk}]
set fence_pins [mce_ports {fence_req_valid fence_req_ready fence_req_source* fence_ack_valid fence_ack_source*}]

mce_place_pin_row $cfg_pins   west [expr {$spine_y0 + 1.0}]    [expr {$strip_south - 3.0}] M4
mce_place_pin_row $root_pins  west [expr {$strip_south - 3.0}] $strip_south               M4
mce_place_pin_row $fence_pins west $strip_north                [expr {$spine_y1 - 1.0}]   M4

# ---------------- east edge ----------------

set scan_pins [mce_ports {scan_en scan_in* scan_out*}]
mce_place_pin_row $scan_pins east [expr {$spine_y0 + 1.0}] [expr {$spine_y1 - 1.0}] M4

# ---------------- check ----------------

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 931 "pins: no place for [join $unplaced {, }]"
}
