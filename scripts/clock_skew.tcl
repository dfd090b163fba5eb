source scripts/timing_setup.tcl

# REGISTER CLOCK LATENCY
# The macros take an early branch on purpose, so only standard-cell registers count. A register's latency is the
# midpoint of its early and late rising-edge arrival, as in the sign-off's clock_latency_ns and clock_skew_ns.
set limit 80
set over {}
set unclocked {}
foreach clock {clk ring_clk} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "no register on $clock"
    }

    # A register that the rising edge does not reach would only show the falling edge, half a period late.
    set rising {}
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        dict set rising [get_full_name $pin] 1
    }
    set latencies {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set name [get_full_name $pin]
        if {![dict exists $rising $name] || $early in {INF -INF} || $late in {INF -INF}} {
            lappend unclocked $name
            continue
        }
        lappend latencies [list [expr {($early + $late) / 2}] $early $late $name]
    }
    if {![llength $latencies]} {
        continue
    }

    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] first first_early first_late first_pin
    lassign [lindex $latencies end] last last_early last_late last_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}]
    set skew [expr {$last - $first}]
    puts [format "SKEW %s %s %s registers %d latency %.1f to %.1f ps mean %.1f ps skew %.1f ps" $clock $corner $mode \
        [llength $latencies] $first $last $mean $skew]
    puts [format "  earliest %s (%.1f to %.1f ps)" $first_pin $first_early $first_late]
    puts [format "  latest   %s (%.1f to %.1f ps)" $last_pin $last_early $last_late]
    if {$skew > $limit} {
        lappend over $clock
    }
}

if {[llength $unclocked]} {
    foreach pin [lrange $unclocked 0 9] {
        puts "  no rising edge at $pin"
    }
    puts "FAIL [llength $unclocked] register clock pins get no rising clock edge ($corner, $mode)"
    exit 1
}
if {[llength $over]} {
    puts "FAIL clock skew over $limit ps on $over ($corner, $mode)"
    exit 1
}
puts "PASS clock skew at most $limit ps ($corner, $mode)"
