# ============================================================
# clock_tree.tcl  root fixed, sinks grouped before the tree
# ============================================================

source flow/mce_top/clock_trunk.tcl

# ---------------- SRAM clock pins ----------------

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

# ---------------- root cells ----------------

set block    [ord::get_db_block]
set root_net [$block findNet $::env(MCE_ROOT_NET)]

# The divider flop (x1) drove its 16 fF output net with a 160 ps slew and a 144 ps clock-to-output at SS, and each
# AO21x1 root multiplexer took 65 to 80 ps. The root cells take the strongest size of their function.
set muxes [lmap name $::env(MCE_TEST_MUXES) {[mce_net_driver [$block findNet $name]] getInst}]
foreach {pattern master} $::env(MCE_ROOT_SIZES) {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] || ($pattern eq "MUX" && $inst in $muxes)} {
            set old [[$inst getMaster] getName]
            set new [expr {$master eq "-" ? [string map {x1_ x2_} $old] : $master}]
            set new_master [[ord::get_db] findMaster $new]
            if {$new_master eq "NULL"} {
                utl::error FLW 954 "clock: no cell $new for [$inst getName]"
            }
            $inst swapMaster $new_master
            utl::info FLW 955 "clock: [$inst getName] $old -> $new"
        }
    }
}

# The divider clocks at the root, ahead of the trunk, on a buffer of its own, so that cfg_clk starts early enough
# for its insertion target. Its reset register and the core reset synchronizer stay on the tree: at the root they
# clocked 500 ps ahead of the other core registers.
set root_flop_buffer [mce_clock_buffer $::env(MCE_ROOT_BUFFER) root_flop_buffer $root_net 0 0]
foreach inst [$block getInsts] {
    if {[mce_matches_any [$inst getName] $::env(MCE_ROOT_FLOPS)]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect [mce_buffer_output $root_flop_buffer]
    }
}

# The cfg multiplexer drives one buffer beside it, and the tree builder builds the cfg tree from that buffer. On
# the multiplexer alone, the tree builder's first buffer stood 60 um away and the multiplexer's output slew was
# 142 ps.
set cfg_buffers {}
foreach name $::env(MCE_TEST_MUXES) {
    if {$name eq $::env(MCE_ROOT_NET)} {
        continue
    }
    set net    [$block findNet $name]
    set sinks  [lmap sink [mce_net_sinks $net] {lindex $sink 0}]
    set buffer [mce_clock_buffer $::env(MCE_CFG_ROOT_BUFFER) ${name}_buffer $net 0 0]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect [mce_buffer_output $buffer]
    }
    lappend cfg_buffers $buffer
}

# Root cells in rows beside the core_clk pin, legalized below and then fixed, so that neither the tree builder
# nor a later legalizer moves them. The tree builder had moved the core multiplexer to the spine, which left
# an 844 ps slew on the pin's wire.
set cells [concat [mce_root_cells $::env(MCE_TEST_MUXES) $::env(MCE_ROOT_FLOPS)] [list $root_flop_buffer] $cfg_buffers]
lassign [dict get [mce_top_geometry] core] core_x0 core_y0
lassign [mce_iterm_xy [lindex [[mce_port_net $::env(MCE_CORE_CLOCK_PORT)] getBTerms] 0]] pin_x pin_y
set row_y [expr {$core_y0 + [mce_snap_down [expr {$pin_y - $core_y0}] 0.27]}]
set x     [expr {$core_x0 + 1.08}]
foreach inst $cells {
    mce_place_at $inst $x $row_y
    set x [expr {$x + [mce_um [[$inst getMaster] getWidth]] + 0.216}]
    if {$x > $core_x0 + 8.0} {
        set x     [expr {$core_x0 + 1.08}]
        set row_y [expr {$row_y + 0.27}]
    }
}
utl::info FLW 956 "clock: [llength $cells] root cells beside $::env(MCE_CORE_CLOCK_PORT): [lmap inst $cells {$inst getName}]"

# ---------------- gated branches ----------------

set geometry [mce_top_geometry]
lassign [dict get $geometry spine] spine_x0 spine_y0
set grid [list $spine_x0 $spine_y0 {*}$::env(MCE_CLOCK_GROUP_SIZE)]
set gates {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [mce_is_clock_gate [[$iterm getInst] getMaster]]} {
        lappend gates [$iterm getInst]
    }
}
set copies 0
foreach gate $gates {
    incr copies [expr {[llength [mce_split_gate $gate $grid $::env(MCE_GATE_MIN_SINKS) \
                                     $::env(MCE_GATE_MAX_SINKS) $::env(MCE_GATE_MASTER)]] - 1}]
}
utl::info FLW 957 "clock: [llength $gates] clock gates beside their registers, $copies copies added"

# ---------------- sink groups ----------------

set group_buffers [mce_group_sinks $root_net $grid $::env(MCE_GATE_BINS) $::env(MCE_CLOCK_GROUP_BUFFER) \
                       core_group $::env(MCE_PORT_FLOPS)]

# The cfg registers stand in two clusters about 90 um apart, by the west edge and east of the spine's middle.
# Built from the cfg root alone, the tree builder's leaf nets joined both (one 127 um across, from a level-4
# buffer between them to u_regs.g_age[0]'s clock gate): 124.7 ps of clock-pin slew at TT on the routed top, and
# 952 ps at that gate with the clock on M5 and up. The cfg sinks are grouped by grid cell too, and the tree
# builder builds below each group's buffer.
set cfg_group_buffers {}
foreach buffer $cfg_buffers {
    lappend cfg_group_buffers {*}[mce_group_sinks [mce_buffer_output $buffer] $grid $::env(MCE_GATE_BINS) \
                                      $::env(MCE_CLOCK_GROUP_BUFFER) cfg_group]
}

# test_mode reaches the root multiplexers' gates and the eight partitions from its west pin. The constraints hold
# it at 0 in every mode, so the flow neither buffered the port nor repaired the net, and sign-off of the routed
# top read a 630.7 ps slew at the root gates' inputs at SS. The port gets a buffer, and the net is repaired
# here with the case analysis taken off for that repair only.
lassign [mce_iterm_xy [lindex [[mce_port_net test_mode] getBTerms] 0]] test_x test_y
insert_buffer -buffer_cell $::env(MCE_TEST_MODE_BUFFER) -net test_mode -location [list $test_x $test_y] \
    -buffer_name test_mode_input -net_name test_mode_buffered

# The moved gates and their copies lengthen the enable nets, which the placement's repair has not seen. The
# tree step sets the dont-use list only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement
foreach inst $cells {
    $inst setPlacementStatus FIRM
}

# The tree builder builds below the core and cfg groups and each clock gate's branch, and nothing above them:
# the trunk is built after it, and the cfg root buffer drives the cfg groups' buffers. Named nets are its only
# roots, so the gated branches are named too.
# A clock gate with registers up to the first bin drives them itself.
set clock_nets [lmap buffer [concat $group_buffers $cfg_group_buffers] {[mce_buffer_output $buffer] getName}]
set branches 0
foreach inst [$block getInsts] {
    if {![mce_is_clock_gate [$inst getMaster]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [mce_net_sinks $net]] > [lindex $::env(MCE_GATE_BINS) 0]} {
        lappend clock_nets [$net getName]
        incr branches
    }
}
# Net names keep their escaped brackets, so the names are handed over as one plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
utl::info FLW 958 "clock: [llength $group_buffers] core groups, [llength $cfg_group_buffers] cfg groups and $branches gated branches for the tree builder"
