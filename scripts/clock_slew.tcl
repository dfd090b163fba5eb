source scripts/timing_setup.tcl

# CLOCK TREE PINS
set limit 60
set pins [get_pins -hierarchical -filter "is_clock == 1"]
if {![llength $pins]} {
    error "no pin on a clock network"
}
set slews {}
foreach pin $pins {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] <= $limit} {
        break
    }
    incr over
}
puts [format "CLOCK_SLEW %s %s pins %d worst %.1f ps over %d" $corner $mode [llength $slews] [lindex $slews 0 0] $over]
foreach entry [lrange $slews 0 [expr {min($over, 10) - 1}]] {
    puts [format "  %.1f ps %s" {*}$entry]
}
if {$over} {
    puts "FAIL $over clock pins over $limit ps ($corner, $mode)"
    exit 1
}
puts "PASS clock transition at most $limit ps at every tree pin ($corner, $mode)"
