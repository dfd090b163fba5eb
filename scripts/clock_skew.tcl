source scripts/timing_setup.tcl

# REGISTER CLOCK LATENCY
# The macros take an early branch on purpose, so only standard-cell registers count.
set limit 80
set over {}
foreach clock {clk ring_clk} {
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set latency [get_property $pin arrival_max_rise]
        if {$latency in {INF -INF}} {
            set latency [get_property $pin arrival_max_fall]
        }
        if {$latency in {INF -INF}} {
            error "no clock arrives at [get_full_name $pin]"
        }
        lappend latencies [list $latency [get_full_name $pin]]
    }
    if {![llength $latencies]} {
        error "no register on $clock"
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] early early_pin
    lassign [lindex $latencies end] late late_pin
    set skew [expr {$late - $early}]
    puts [format "SKEW %s %s %s registers %d latency %.1f to %.1f ps skew %.1f ps" $clock $corner $mode \
        [llength $latencies] $early $late $skew]
    puts "  earliest $early_pin"
    puts "  latest   $late_pin"
    if {$skew > $limit} {
        lappend over $clock
    }
}
if {[llength $over]} {
    puts "FAIL clock skew over $limit ps on $over ($corner, $mode)"
    exit 1
}
puts "PASS clock skew at most $limit ps ($corner, $mode)"
