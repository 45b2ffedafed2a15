# ============================================================
# pins.tcl  port partition pin placement
# ============================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]

# ---------------- outer edge ----------------

# Ingress on the west half and egress on the east half, with the link clock and reset between them.
set rx_pins   [mce_ports {rx_valid rx_ready rx_group* rx_addr* rx_be* rx_data*}]
set link_pins [mce_ports {lnk_rst_n lnk_clk}]
set tx_pins   [mce_ports {tx_valid tx_ready tx_sop tx_eop tx_length* tx_first_be* tx_last_be* tx_group* tx_addr* tx_data*}]

mce_place_pin_row $rx_pins   north [expr {0.02 * $width}] [expr {0.47 * $width}] M5
mce_place_pin_row $link_pins north [expr {0.47 * $width}] [expr {0.53 * $width}] M5
mce_place_pin_row $tx_pins   north [expr {0.53 * $width}] [expr {0.98 * $width}] M5

# ---------------- inner edge ----------------

# The ingress head leaves under the receive pins and the broadcast bus enters under the transmit pins, so both
# cross the partition straight. The core clock sits in the middle, where the spine's trunk taps it.
set ingress_pins [mce_ports {ingress_valid ingress_ready ingress_group* ingress_addr* ingress_be* ingress_data*}]
set control_pins [mce_ports {core_rst_n fence_hold fence_wait fence_reply link_reset core_clk credit_header* credit_data* credit_line*}]
set bus_pins     [mce_ports {bus_valid bus_beat* bus_group* bus_addr* bus_be* bus_data*}]
set test_pins    [mce_ports {test_mode scan_en scan_in* scan_out*}]

mce_place_pin_row $ingress_pins south [expr {0.02 * $width}] [expr {0.44 * $width}] M5
mce_place_pin_row $control_pins south [expr {0.44 * $width}] [expr {0.56 * $width}] M5
mce_place_pin_row $bus_pins     south [expr {0.56 * $width}] [expr {0.92 * $width}] M5
mce_place_pin_row $test_pins    south [expr {0.92 * $width}] [expr {0.98 * $width}] M5

# ---------------- check ----------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 921 "pins: no place for [join $unplaced {, }]"
}
