# ============================================================
# scan_shift_netlist.tcl  netlist of a database for the shift bench
# ============================================================

read_db $::env(SCAN_SHIFT_DB)

# Cells without a signal pin (taps, fill, decaps) have no function and no model, as in the final netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(SCAN_SHIFT_NETLIST)
