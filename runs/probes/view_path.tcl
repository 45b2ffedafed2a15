# ============================================================
# view_path.tcl  top through the partition's Liberty view
# ============================================================

# A session set up as the top's sign-off sets up func at SS: the same Liberty files (the sign-off folder's SEQ
# copies and the partition's slow view), the signed-off database, the SS extraction and the functional SDC read
# from the release clone. Reports the paths into the partitions that the flat session finds worst, the reference
# pins that the port budgets took, and the transition at every partition input pin.
# Run from the worktree root: openroad -no_init -no_splash -exit -threads 4 runs/probes/view_path.tcl
set release /var/cache/mce-release
set signoff $release/signoff/mce_top
set nldm    /opt/orfs/flow/platforms/asap7/lib/NLDM
set copies  $signoff/liberty$nldm

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set date [expr {$family eq "INVBUF" ? "220122" : ($family eq "SEQ" ? "220123" : "211120")}]
        if {$family eq "SEQ"} {
            read_liberty $copies/asap7sc7p5t_SEQ_${vt}_SS_nldm_$date.lib
        } else {
            read_liberty $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib.gz
        }
    }
}
read_liberty $nldm/fakeram7_64x256.lib
read_liberty $nldm/fakeram7_64x28.lib
read_liberty $release/flow/mce_port/abstract/mce_port_slow.lib

read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/SS.spef

# ---------------- constraints ----------------

set ::clock_tree_built 1
set ::SIGNOFF_CORNER SS
set ::SIGNOFF_ROLE   slow
set ::SIGNOFF_MODE   func
set here [pwd]
cd /work/release
source constraints/mce_top_func.sdc
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# The sign-off session reads its SPEF again after the SDC.
read_spef $signoff/parasitics/SS.spef

report_parasitic_annotation
puts "worst setup [format %.1f [sta::worst_slack_cmd max]]"

# ---------------- bus paths ----------------

foreach pin {
    u_port_0/bus_group[1]
    u_port_0/bus_group[0]
    u_port_4/bus_group[0]
    u_port_4/bus_group[2]
    u_port_1/bus_group[1]
    u_port_1/tx_ready
    u_port_0/rx_be[14]
} {
    puts "\n==== path to $pin"
    report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
}

# ---------------- crossing net ----------------

puts "\n==== net of place18377/Y"
report_net -digits 2 [get_full_name [get_nets -of_objects [get_pins place18377/Y]]]
foreach load {u_port_0 u_port_1 u_port_2 u_port_3} {
    puts "\n==== wire place18377/Y -> $load/bus_group\[1\]"
    report_dcalc -from [get_pins place18377/Y] -to [get_pins $load/bus_group\[1\]] -max -digits 2
}
puts "\n==== dcalc place18377"
report_dcalc -from [get_pins place18377/A] -to [get_pins place18377/Y] -max -digits 2

# ---------------- port budget references ----------------

puts "\nreference pins of at_mean_arrival"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "  $key"
}

# ---------------- partition input transitions ----------------

# The view's pins carry no max_transition, so the ramp at each is listed here against the cell libraries' 320 ps.
set ramps {}
foreach instance [get_cells -filter "ref_name == mce_port" *] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        lappend ramps [list $slew [get_full_name $pin]]
    }
}
set ramps [lsort -real -decreasing -index 0 $ramps]
set over 0
foreach item $ramps {
    if {[lindex $item 0] > 320.0} {
        incr over
    }
}
puts "\npartition inputs: [llength $ramps], with a transition above 320 ps at the pin: $over"
set groups {}
foreach item $ramps {
    lassign $item slew name
    if {$slew <= 320.0} {
        continue
    }
    set port [regsub {\[\d+\]$} [lindex [split $name /] 1] {[*]}]
    dict incr groups $port
}
dict for {port count} $groups {
    puts [format "  %-20s %4d pins over 320 ps" $port $count]
}
foreach item [lrange $ramps 0 39] {
    puts [format "  %8.1f ps  %s" {*}$item]
}
exit
