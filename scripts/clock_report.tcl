# ============================================================
# clock_report.tcl  register clock latency, skew and slew
# ============================================================

set failures 0

proc stop {message} {
    puts "FAIL  $message"
    puts "clock report $::env(MCE_DESIGN): FAIL (not measured)"
    exit 1
}

proc judge {name value target} {
    global failures
    if {$value <= $target} {
        puts [format "  pass  %-10s %8.1f ps   target %4d ps" $name $value $target]
    } else {
        puts [format "  FAIL  %-10s %8.1f ps   target %4d ps" $name $value $target]
        incr failures
    }
}

# Whether a driver's net reaches a leaf input or an output port.
proc loaded {pin} {
    set found 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next] && !$found} {
        set other [$connected next]
        if {[$other is_top_level_port]} {
            set found [expr {[sta::pin_direction $other] eq "output"}]
        } else {
            set found [expr {[$other is_leaf] && [$other is_load]}]
        }
    }
    $connected finish
    return $found
}

# The leaf pins and output ports that a pin drives, through buffers and inverters.
proc leaf_loads {pin {depth 0}} {
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_top_level_port]} {
            if {[sta::pin_direction $other] eq "output"} {
                lappend loads $other
            }
            continue
        }
        if {![$other is_leaf] || ![$other is_load]} {
            continue
        }
        set cell [[$other instance] liberty_cell]
        if {$depth < 4 && ([$cell is_buffer] || [$cell is_inverter])} {
            foreach output [get_pins -of_objects [$other instance] -filter "direction == output"] {
                lappend loads {*}[leaf_loads $output [expr {$depth + 1}]]
            }
        } else {
            lappend loads $other
        }
    }
    $connected finish
    return $loads
}

# The leaf pin or port that drives a pin's net.
proc net_driver {pin} {
    set driver ""
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_driver]} {
            set driver $other
            break
        }
    }
    $connected finish
    return $driver
}

# Registers whose outputs reach a pin through combinational cells only.
proc source_registers {pin registers {depth 0}} {
    if {[$pin is_top_level_port]} {
        return {}
    }
    set instance [get_full_name [$pin instance]]
    if {[dict exists $registers $instance]} {
        return [list $instance]
    }
    if {$depth > 6} {
        return {}
    }
    set found {}
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        set driver [net_driver $input]
        if {$driver ne ""} {
            lappend found {*}[source_registers $driver $registers [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $found]
}

# The active edge of a register's clock pin is the one that launches its output.
proc active_transition {pin} {
    set transition rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $transition
}

# Latency is the late arrival of the active edge less the time of the clock edge that caused it, so a generated
# clock counts from its master's port. A pin that no clock edge reaches gives an empty value.
proc latency_ps {pin transition clock} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {[string match NULL* $path]} {
        return ""
    }
    set start [$path start_path]
    set edge  [lindex [$clock waveform] [expr {[$start edge] eq "^" ? 0 : 1}]]
    return [expr {([$path arrival] - $edge) * 1e12}]
}

# The kind of target that a clock is held to.
proc clock_kind {clock} {
    if {$clock eq "core_clk"} {
        return core
    }
    if {$clock eq "cfg_clk"} {
        return cfg
    }
    if {[string match lnk_clk* $clock]} {
        return link
    }
    return ""
}

# ---------------- inputs ----------------

set design      $::env(MCE_DESIGN)
set block       [expr {[info exists ::env(MCE_BLOCK)] ? $::env(MCE_BLOCK) : ""}]
set block_spef  [expr {$block ne "" ? $::env(MCE_BLOCK_SPEF) : ""}]

if {![llength $::env(MCE_LIBERTY)] || ![llength $::env(MCE_NETLISTS)]} {
    stop "no Liberty or netlist named"
}
foreach file [concat $::env(MCE_LIBERTY) $::env(MCE_NETLISTS) $::env(MCE_SPEF) $block_spef $::env(MCE_SDC)] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}

# ---------------- netlists ----------------

suppress_msg 1212 1111

foreach file $::env(MCE_LIBERTY) {
    if {[catch {read_liberty $file} message]} {
        stop "Liberty $file: $message"
    }
}
foreach file $::env(MCE_NETLISTS) {
    if {[catch {read_verilog $file} message]} {
        stop "netlist $file: $message"
    }
}
sta::redirect_string_begin
set link_failed [catch {link_design -no_black_boxes $design} linked]
set link_messages [sta::redirect_string_end]
if {$link_failed || $linked ne "1"} {
    set reason [lindex [regexp -all -inline -line {^.*not found.*$} $link_messages] 0]
    stop "link of $design: [expr {$link_failed ? $linked : $reason}]"
}

set black_boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
        lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $black_boxes]} {
    stop "[llength $black_boxes] cells have no Liberty or netlist view: [lrange $black_boxes 0 4]"
}

set instances {}
if {$block ne ""} {
    set instances [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $block"] {get_full_name $cell}]]
    if {![llength $instances]} {
        stop "$design holds no instance of $block"
    }
}
puts "design $design: [llength $instances] instances of [expr {$block eq "" ? "no block" : $block}]"

# ---------------- parasitics ----------------

# Every SPEF names its nets below the divider '/', as the reader expects.
foreach file [concat $::env(MCE_SPEF) $block_spef] {
    set channel [open $file]
    set header [read $channel 4000]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+/\s*$} $header]} {
        stop "$file does not use / as its hierarchy divider"
    }
}

if {[catch {read_spef $::env(MCE_SPEF)} message]} {
    stop "SPEF $::env(MCE_SPEF): $message"
}
foreach instance $instances {
    if {[catch {read_spef -path $instance $block_spef} message]} {
        stop "SPEF $block_spef for $instance: $message"
    }
}

# Drivers without any load, such as the tree builder's dummy loads, need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially unannotated|unannotated)} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {![llength $pin] || [loaded $pin]} {
        lappend missing "$name ($section)"
    }
}
if {[llength $missing]} {
    stop "[llength $missing] loaded nets lack parasitics: [lrange $missing 0 4]"
}
puts "parasitics: every loaded net annotated"

# ---------------- constraints ----------------

# The SDC is read before the tree is declared built, so its port delays skip the mean-arrival search, which this
# report does not need. The clocks are then propagated here.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(MCE_SDC)} message]
set sdc_messages [sta::redirect_string_end]
if {$sdc_failed} {
    stop "SDC $::env(MCE_SDC): $message"
}

# A partition's pin is no timing endpoint in the flat netlist, so a bound that ends there applies only to the
# top alone.
set sdc_problems {}
set hierarchical_ends {}
foreach line [split $sdc_messages "\n"] {
    if {![regexp {^(Warning|Error)} $line]} {
        continue
    }
    if {[regexp {'([^']+)' is not a valid endpoint} $line -> name] && [llength [get_pins -quiet $name]]
        && [[get_pins $name] is_hierarchical]} {
        lappend hierarchical_ends $name
        continue
    }
    lappend sdc_problems $line
}
if {[llength $sdc_problems]} {
    puts -nonewline $sdc_messages
    stop "SDC $::env(MCE_SDC) gave [llength $sdc_problems] warnings: [lindex $sdc_problems 0]"
}
if {[llength $hierarchical_ends]} {
    puts "constraints: [llength $hierarchical_ends] bounds end on partition pins and apply to the top alone: [lrange $hierarchical_ends 0 1] ..."
}

# Latencies are nominal: the SDC's OCV derates are removed.
set_propagated_clock [all_clocks]
unset_timing_derate
worst_slack -max

# ---------------- registers ----------------

set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
}

# SRAM clock pins count as registers whether or not the Liberty view models them as such.
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_64x256 || ref_name == fakeram7_64x28"]
foreach sram $srams {
    set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
    dict set register_pins [get_full_name $pin] $pin
}

set register_cells {}
dict for {name pin} $register_pins {
    dict set register_cells [get_full_name [$pin instance]] $pin
}

# A register whose output reaches a generated clock's source is that clock's divider. It is a node of the tree
# and is listed apart.
set dividers {}
foreach clock [all_clocks] {
    if {![$clock is_generated]} {
        continue
    }
    foreach source [$clock sources] {
        foreach instance [source_registers $source $register_cells] {
            dict set dividers $instance [get_name $clock]
        }
    }
}

# A lockup latch only passes scan data between two trees, so it is no functional register. It is listed apart
# and left out of every figure.
set lockups {}
foreach latch [all_registers -level_sensitive -cells] {
    set loads {}
    foreach output [get_pins -of_objects $latch -filter "direction == output"] {
        lappend loads {*}[leaf_loads $output]
    }
    set scan_only [llength $loads]
    foreach load $loads {
        if {[$load is_top_level_port]} {
            set scan_only [expr {$scan_only && [string match scan_out* [get_full_name $load]]}]
        } else {
            set scan_only [expr {$scan_only && [get_property $load lib_pin_name] eq "SI"}]
        }
    }
    if {$scan_only} {
        dict set lockups [get_full_name $latch] 1
    }
}

# ---------------- latencies ----------------

set transitions {}
set latencies   {}
set unclocked   {}
set multiple    {}
set apart       {}
dict for {name pin} $register_pins {
    set instance [get_full_name [$pin instance]]
    set clocks   [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        lappend multiple "$name ([lmap clock $clocks {get_name $clock}])"
        continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {![dict exists $transitions $cell]} {
        dict set transitions $cell [active_transition $pin]
    }
    set latency [latency_ps $pin [dict get $transitions $cell] $clocks]
    if {$latency eq ""} {
        lappend unclocked $name
        continue
    }
    set slew    [expr {[get_property $pin slew_max] * [sta::time_ui_sta 1.0] * 1e12}]
    set entry   [list $name $latency $slew]
    if {[dict exists $dividers $instance]} {
        lappend apart [list divider [get_name $clocks] {*}$entry]
    } elseif {[dict exists $lockups $instance]} {
        lappend apart [list lockup [get_name $clocks] {*}$entry]
    } else {
        dict lappend latencies [get_name $clocks] $entry
    }
}

if {[info exists ::env(MCE_CLOCK_TABLE)]} {
    set table [open $::env(MCE_CLOCK_TABLE) w]
    puts $table "clock\tlatency_ps\tslew_ps\tregister"
    dict for {clock entries} $latencies {
        foreach entry [lsort -real -index 1 $entries] {
            lassign $entry name latency slew
            puts $table [format "%s\t%.1f\t%.1f\t%s" $clock $latency $slew $name]
        }
    }
    foreach entry $apart {
        lassign $entry kind clock name latency slew
        puts $table [format "%s (%s)\t%.1f\t%.1f\t%s" $clock $kind $latency $slew $name]
    }
    close $table
}

# ---------------- targets ----------------

# A target may be tightened for a run by a variable, never relaxed.
set targets {}
foreach {kind skew_variable skew insertion_variable insertion} {
    core MCE_CORE_SKEW_PS 100 MCE_CORE_INSERTION_PS 595
    link MCE_LINK_SKEW_PS 80  MCE_LINK_INSERTION_PS 350
    cfg  ""               ""  MCE_CFG_INSERTION_PS  420
} {
    foreach variable [list $skew_variable $insertion_variable] default [list $skew $insertion] name {skew insertion} {
        if {$variable eq ""} {
            continue
        }
        set value $default
        if {[info exists ::env($variable)]} {
            set value $::env($variable)
            if {![string is integer -strict $value] || $value > $default} {
                stop "$variable = $value: a target may only be tightened below $default ps"
            }
        }
        dict set targets $kind $name $value
    }
}

# ---------------- report ----------------

puts ""
puts "clock report $design, functional mode, slow corner, nominal latency from each clock's entry port"
puts [format "registers: %d counted (flops, functional latches and the clock pins of %d SRAMs)" \
          [expr {[dict size $register_pins] - [llength $apart]}] [llength $srams]]

set apart_groups {}
foreach entry $apart {
    lassign $entry kind clock name latency slew
    dict lappend apart_groups "$kind $clock" $latency
    if {$kind eq "divider"} {
        puts [format "  divider %s on %s: latency %.1f ps, slew %.1f ps (a node of the tree, not counted)" \
                  $name $clock $latency $slew]
    }
}
dict for {group values} $apart_groups {
    lassign $group kind clock
    if {$kind eq "lockup"} {
        set values [lsort -real $values]
        puts [format "  %d lockup latches on %s: latency %.1f to %.1f ps (scan only, not counted)" \
                  [llength $values] $clock [lindex $values 0] [lindex $values end]]
    }
}

if {[llength $unclocked]} {
    puts "  FAIL  [llength $unclocked] registers get no clock: [lrange $unclocked 0 4]"
    incr failures
}
if {[llength $multiple]} {
    puts "  FAIL  [llength $multiple] registers get more than one clock: [lrange $multiple 0 4]"
    incr failures
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts ""
    if {![dict exists $latencies $clock]} {
        puts "clock $clock"
        puts "  FAIL  no registers"
        incr failures
        continue
    }
    set entries [lsort -real -index 1 [dict get $latencies $clock]]
    set first   [lindex $entries 0]
    set last    [lindex $entries end]
    set spread  [expr {[lindex $last 1] - [lindex $first 1]}]
    set slowest [lindex [lsort -real -index 2 $entries] end]
    set total   0.0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry 1]}]
    }

    puts "clock $clock, [llength $entries] registers"
    puts [format "  latency    %8.1f ps   %s" [lindex $first 1] [lindex $first 0]]
    puts [format "             %8.1f ps   %s" [lindex $last 1] [lindex $last 0]]
    puts [format "  mean       %8.1f ps" [expr {$total / [llength $entries]}]]
    puts [format "  spread     %8.1f ps" $spread]
    puts [format "  clock slew %8.1f ps   %s (worst register clock pin, no limit set)" [lindex $slowest 2] [lindex $slowest 0]]

    set kind [clock_kind $clock]
    if {$kind eq ""} {
        puts "  no target for $clock"
        continue
    }
    if {$design eq "mce_port" && $kind eq "core"} {
        puts [format "  internal insertion %.1f ps, which the top's tree adds to; both targets bound this tree alone" \
                  [lindex $last 1]]
    }
    judge insertion [lindex $last 1] [dict get $targets $kind insertion]
    if {[dict exists $targets $kind skew]} {
        judge skew $spread [dict get $targets $kind skew]
    }
}

# ---------------- partitions on core_clk ----------------

# The entry time is the late arrival at the first cells that the partition's core_clk pin drives.
if {[llength $instances] && [dict exists $latencies core_clk]} {
    puts ""
    puts "core_clk by partition: entry at the core_clk pin, then registers inside"
    foreach instance $instances {
        set entry_times {}
        set pin [get_pins $instance/core_clk]
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_leaf] && [$other is_load] && [string match $instance/* [get_full_name $other]]} {
                lappend entry_times {*}[latency_ps $other rise [get_clocks core_clk]]
            }
        }
        $connected finish
        set inside {}
        foreach entry [dict get $latencies core_clk] {
            if {[string match $instance/* [lindex $entry 0]]} {
                lappend inside [lindex $entry 1]
            }
        }
        if {![llength $entry_times] || ![llength $inside]} {
            puts "  FAIL  $instance: core_clk reaches no cell or register inside"
            incr failures
            continue
        }
        set entry_time [tcl::mathfunc::max {*}$entry_times]
        set inside     [lsort -real $inside]
        puts [format "  %-10s entry %6.1f ps   registers %6.1f to %6.1f ps   inside %6.1f to %6.1f ps" \
                  $instance $entry_time [lindex $inside 0] [lindex $inside end] \
                  [expr {[lindex $inside 0] - $entry_time}] [expr {[lindex $inside end] - $entry_time}]]
    }
}

puts ""
if {$failures} {
    puts "clock report $design: FAIL ($failures misses)"
    exit 1
}
puts "clock report $design: PASS"
exit 0
