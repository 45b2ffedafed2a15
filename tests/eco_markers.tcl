# ============================================================
# eco_markers.tcl  test of the ECO's reading of the router's markers
# ============================================================

# Reads a detailed route's DRC report from a routed top (3 markers, 6 net sources) and must find its markers,
# nets and boxes; each planted report (a line of no known kind, a marker without its box, a missing file) must
# stop the reading with its error. Run by make eco-markers-test.
source flow/lib/eco_route.tcl
set cases tests/cases/eco_markers
set failed 0

lassign [mce_eco_markers $cases/markers.rpt] count nets boxes
if {$count != 3 || [llength $boxes] != 3 || [llength $nets] != 6} {
    puts "FAIL  markers.rpt: $count markers, [llength $nets] nets, [llength $boxes] boxes (expected 3, 6, 3)"
    incr failed
} else {
    puts "PASS  markers.rpt: 3 markers, 6 nets, 3 boxes"
}
foreach {file message} {unparsed.rpt "FLW-0913" no_box.rpt "FLW-0914" none.rpt "FLW-0912"} {
    if {![catch {mce_eco_markers $cases/$file} result]} {
        puts "FAIL  $file was read without an error"
        incr failed
    } elseif {![string match *$message* $result]} {
        puts "FAIL  $file stopped with $result, not $message"
        incr failed
    } else {
        puts "PASS  $file stops the reading ($result)"
    }
}
if {$failed} {
    puts "eco markers test: FAIL ($failed)"
    exit 1
}
puts "eco markers test: PASS"
