# ==============================================================
# check_placed.tcl  constraints, macros and supplies on a placed level
# ==============================================================
#
# Run through the flow's make run (RUN_SCRIPT), which sets SLOW_LIB_FILES, with
#   MCE_PLACED  the placed database
#   MCE_SDC     the level's functional SDC

set failed 0

proc verdict {name ok text} {
    global failed
    if {$ok} {
        puts [format "pass  %-24s %s" $name $text]
    } else {
        puts [format "FAIL  %-24s %s" $name $text]
        incr failed
    }
}

# ---------------- design ----------------

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(MCE_PLACED)
set block [ord::get_db_block]

# ---------------- constraints ----------------

# A name in the SDC that matches nothing raises an STA warning; collect them while the SDC is read.
utl::redirectStringBegin
source $::env(MCE_SDC)
set messages [utl::redirectStringEnd]
set unmatched {}
foreach line [split $messages "\n"] {
    if {[regexp {not found} $line]} {
        lappend unmatched [string trim $line]
    }
}
verdict sdc/unmatched [expr {[llength $unmatched] == 0}] "[llength $unmatched] names that match nothing [lrange $unmatched 0 2]"

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_report [utl::redirectStringEnd]
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_report -> unconstrained
verdict sdc/unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
puts $setup_report

# ---------------- placement and macros ----------------

set illegal [catch {check_placement} message]
verdict placement/legal [expr {!$illegal}] [expr {$illegal ? $message : "check_placement clean"}]

set core     [$block getCoreArea]
set outside  {}
set overlaps {}
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend outside "[$inst getName] not fixed"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] >= [$second getName]} {
            continue
        }
        set one [$first getBBox]
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend overlaps "[$first getName]/[$second getName]"
        }
    }
}
verdict macros/legal [expr {[llength $outside] == 0 && [llength $overlaps] == 0}] \
    "[llength $macros] macros, [llength $outside] outside the core or not fixed, [llength $overlaps] overlapping [lrange $overlaps 0 2]"

# ---------------- supplies ----------------

set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply/connected [expr {[llength $open_supply] == 0}] "[llength $open_supply] supply pins on no net [lrange $open_supply 0 2]"

puts "check_placed: [expr {$failed == 0 ? {pass} : {FAIL}}], $failed failed"
if {$failed > 0} {
    exit 1
}
