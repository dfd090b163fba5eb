source scripts/timing_setup.tcl

# SLACK AND TRANSITION
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# On the placed database the report held register clock pins to the 90 ps data limit, not the 60 ps clock-path one.
# The 60 ps limit is judged at every tree pin by clock_slew.tcl.
set slew_violations [sta::max_slew_violation_count]
puts [format "GRADE %s %s setup %.1f ps hold %.1f ps transition_violations %d" $corner $mode $setup $hold $slew_violations]
report_check_types -max_slew -violators

set failures {}
if {$setup < 0} {
    lappend failures "setup"
}
if {$hold < 0} {
    lappend failures "hold"
}
if {$slew_violations > 0} {
    lappend failures "transition"
}
if {[llength $failures]} {
    puts "FAIL [join $failures {, }] ($corner, $mode)"
    exit 1
}
puts "PASS setup, hold and transition ($corner, $mode)"
