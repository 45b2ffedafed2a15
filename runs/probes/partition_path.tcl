# ============================================================
# partition_path.tcl  bus input path inside the partition
# ============================================================

# The partition alone at SS on its routed database and SPEF, with the functional SDC read four ways: with ideal
# inputs as the Liberty view is written, the same without derates, with the transition that the top's net gives
# at u_port_0's bus_group[1] pin (1624 ps, from view_path.tcl), and with the SDC's BUFx4 driver as the
# partition's sign-off times it. A driving cell outranks an input transition, so the driver comes last.
# Run from the worktree root: openroad -no_init -no_splash -exit -threads 4 runs/probes/partition_path.tcl
set release /var/cache/mce-release
set results $release/flow/mce_port/results
set nldm    /opt/orfs/flow/platforms/asap7/lib/NLDM

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set date [expr {$family eq "INVBUF" ? "220122" : ($family eq "SEQ" ? "220123" : "211120")}]
        set file $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib
        read_liberty [expr {[file exists $file] ? $file : "$file.gz"}]
    }
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# ---------------- constraints ----------------

set ::mce_timing_view 1
set ::clock_tree_built 1
set here [pwd]
cd /work/release
read_sdc constraints/mce_port_func.sdc
cd $here
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set endpoint [get_pins {u_formatter.in_line[42]$_DFF_P_/D}]
set port     [get_ports {bus_group[1]}]

proc show {label} {
    puts "\n==== $label"
    report_checks -path_delay max -from $::port -to $::endpoint -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
    report_dcalc -from [get_pins hold3580/A] -to [get_pins hold3580/Y] -max -digits 1
}

show "ideal input, as the view is written"

set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
show "ideal input without derates"

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_input_transition 1624 $port
show "1624 ps transition at bus_group\[1\], as the top's net gives at u_port_0"

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
show "BUFx4 driver, as the partition's sign-off"
exit
