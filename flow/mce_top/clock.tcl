# ============================================================
# clock.tcl  SRAMs onto the register tree, then repair
# ============================================================

source flow/lib/setup.tcl

# ---------------- SRAM clock pins ----------------

# Each SRAM joins the leaf net of the nearest register that its own clock net reaches through tree buffers only
# (no clock gate or inverter), so that it is clocked with the bank's flops.
proc mce_leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[string match BUF* [$master getName]] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![mce_is_clock_gate $master] && $pin eq "CLK"} {
                lappend leaves $current
            }
        }
    }
    lsort -unique $leaves
}

proc mce_nearest_sink {leaves x y} {
    set best      ""
    set best_cost 1e18
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set cost [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$cost < $best_cost} {
                set best      $net
                set best_cost $cost
            }
        }
    }
    return $best
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds that leaf's buffer,
# so that it clocks at leaf latency. Two SRAMs hung on one leaf net had 97 fF and a 377 ps slew at the pin.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::mce_sram_clocks {
    lassign $entry name net_name
    set inst   [$block findInst $name]
    set leaves [mce_leaf_nets [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
        utl::error FLW 951 "clock: no register tree below $net_name for $name"
    }
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set leaf    [mce_nearest_sink $leaves $pin_x $pin_y]
    set parent  [[[[mce_net_driver $leaf] getInst] findITerm A] getNet]

    set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_[incr index]"]
    set net    [mce_new_net "[$buffer getName]_y"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 952 "clock: $name on [$buffer getName] from [$parent getName]"
}

# ---------------- root flops ----------------

# The divider, its reset register and the core reset synchronizer clock at the root, ahead of the tree, and
# are not members of the core skew group. cfg_clk then starts early enough for its insertion target.
# They hang on a buffer of their own: on the root multiplexer's output directly they slowed it from 92 to 285 ps
# at the slow corner.
#
# The tree builder moves each root multiplexer to the middle of its tree, so the core multiplexer stands near
# the spine's centre and the cfg_clk multiplexer near its registers, while the root flops stay by the west pins.
# Left there, the root net carried 52 fF and the core multiplexer took 364 ps with an 830 ps slew. The root
# buffer now stands beside the core multiplexer, and the root flops and the cells between the divider and the
# cfg_clk multiplexer beside that multiplexer.
set root_net    [$block findNet $::env(MCE_ROOT_NET)]
set root_mux    [[mce_net_driver $root_net] getInst]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] root_flop_buffer]
set root_flops  [mce_new_net root_flop_clock]
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $root_flops
lassign [$root_mux getLocation] x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED

set divided_mux $root_mux
foreach net_name $::env(MCE_TEST_MUXES) {
    if {$net_name ne $::env(MCE_ROOT_NET)} {
        set divided_mux [[mce_net_driver [$block findNet $net_name]] getInst]
    }
}
lassign [$divided_mux getLocation] divided_x divided_y

set moved 0
foreach inst [$block getInsts] {
    if {[mce_matches_any [$inst getName] $::env(MCE_ROOT_FLOPS)]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $root_flops
        $inst setLocation $divided_x $divided_y
        incr moved
    }
}

# Buffers and inverters between the divider and the cfg_clk multiplexer
foreach iterm [$divided_mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set chain {}
    set driver [mce_net_driver $net]
    while {$driver ne "" && [mce_is_buffer [[$driver getInst] getMaster]]} {
        lappend chain [$driver getInst]
        set driver [mce_net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "" && [mce_matches_any [[$driver getInst] getName] $::env(MCE_ROOT_FLOPS)]} {
        foreach inst $chain {
            $inst setLocation $divided_x $divided_y
        }
    }
}
utl::info FLW 953 "clock: $moved flops clocked at the root net $::env(MCE_ROOT_NET), beside [$divided_mux getName]"

# The divider flop (x1) drove its 16 fF output net with a 160 ps slew and a 144 ps clock-to-output at SS, and each
# AO21x1 root multiplexer took 65 to 80 ps: cfg_clk's registers clocked about 690 ps after the core_clk pin,
# against a 420 ps target. The root cells take the strongest size of their function.
foreach {pattern master} $::env(MCE_ROOT_SIZES) {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] || ($pattern eq "MUX" && ($inst eq $root_mux || $inst eq $divided_mux))} {
            set old [[$inst getMaster] getName]
            set new [string map [list x1_ x2_] $old]
            if {$master ne "-"} {
                set new $master
            }
            set new_master [[ord::get_db] findMaster $new]
            if {$new_master eq "NULL"} {
                utl::error FLW 954 "clock: no cell $new for [$inst getName]"
            }
            $inst swapMaster $new_master
            utl::info FLW 955 "clock: [$inst getName] $old -> $new"
        }
    }
}

# ---------------- repair ----------------

source flow/lib/clock.tcl
