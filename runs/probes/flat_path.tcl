# ============================================================
# flat_path.tcl  flat session's worst bus paths, expanded
# ============================================================

# Loads the design exactly as scripts/flat_timing.tcl does (same environment), then reports the drain bus paths
# into the formatter's in_line registers with every pin, slew and load, and the delay calculation of the stages
# around the crossing into u_port_0. Run from the worktree root with runs/probes/flat_session.sh.
rename exit real_exit
proc exit {args} {}
source scripts/flat_timing.tcl
rename exit {}
rename real_exit exit

set digits 1

# ---------------- annotation ----------------

report_parasitic_annotation

# ---------------- worst paths ----------------

foreach endpoint {
    {u_port_0/u_formatter.in_line[42]$_DFF_P_/D}
    {u_port_0/u_formatter.in_line[41]$_DFF_P_/D}
    {u_port_4/u_formatter.in_line[41]$_DFF_P_/D}
    {u_port_4/u_formatter.in_line[43]$_DFF_P_/D}
} {
    puts "\n==== path to $endpoint"
    report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits $digits
}

# ---------------- stage delays ----------------

foreach {from to} {
    place18377/A place18377/Y
    u_port_0/hold3580/A u_port_0/hold3580/Y
    u_port_0/input193/A u_port_0/input193/Y
} {
    puts "\n==== dcalc $from -> $to"
    report_dcalc -from [get_pins $from] -to [get_pins $to] -max -digits 2
}
exit 0
