# ============================================================
# clock_tree.tcl  SRAM clock pins off the tree builder's view
# ============================================================

source flow/lib/setup.tcl

# The tree builder puts SRAMs and partitions on one macro tree and clocks the SRAMs well before their flops.
# Each SRAM's clock pin is taken off its net here and joined to the register tree after the tree is built.
set ::mce_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    # The net is kept by its root, ahead of any repair buffers, which the tree builder removes.
    set pin [$inst findITerm clk]
    lappend ::mce_sram_clocks [list [$inst getName] [[mce_clock_root [$pin getNet]] getName]]
    $pin disconnect
}
utl::info FLW 950 "clock: [llength $::mce_sram_clocks] SRAM clock pins held off the tree"
