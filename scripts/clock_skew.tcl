source scripts/timing_setup.tcl

# SINK CLOCK LATENCY
# The macros are sinks of the same tree, built to the one latency target, and their clock pins count with the
# registers'. A sink's latency is the midpoint of its early and late rising-edge arrival, as in the sign-off's
# clock_latency_ns and clock_skew_ns.
set limit 80
set over {}
set unclocked {}
foreach clock {clk ring_clk} {
    set pins [all_registers -edge_triggered -clock_pins -clock $clock]
    if {![llength $pins]} {
        error "no register on $clock"
    }

    # A sink that the rising edge does not reach would only show the falling edge, half a period late.
    set rising {}
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        dict set rising [get_full_name $pin] 1
    }
    set latencies {}
    set groups {register {} macro {}}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set name [get_full_name $pin]
        if {![dict exists $rising $name] || $early in {INF -INF} || $late in {INF -INF}} {
            lappend unclocked $name
            continue
        }
        set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
        set entry [list [expr {($early + $late) / 2}] $early $late $name $kind]
        lappend latencies $entry
        dict lappend groups $kind $entry
    }
    if {![llength $latencies]} {
        continue
    }

    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] first first_early first_late first_pin first_kind
    lassign [lindex $latencies end] last last_early last_late last_pin last_kind
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}]
    set skew [expr {$last - $first}]
    puts [format "SKEW %s %s %s sinks %d latency %.1f to %.1f ps mean %.1f ps skew %.1f ps" $clock $corner $mode \
        [llength $latencies] $first $last $mean $skew]
    foreach kind {register macro} {
        set entries [lsort -real -index 0 [dict get $groups $kind]]
        if {[llength $entries]} {
            puts [format "  %-9s %5d latency %.1f to %.1f ps skew %.1f ps (%s to %s)" ${kind}s [llength $entries] \
                [lindex $entries 0 0] [lindex $entries end 0] [expr {[lindex $entries end 0] - [lindex $entries 0 0]}] \
                [lindex $entries 0 3] [lindex $entries end 3]]
        }
    }
    puts [format "  earliest %s %s (%.1f to %.1f ps)" $first_kind $first_pin $first_early $first_late]
    puts [format "  latest   %s %s (%.1f to %.1f ps)" $last_kind $last_pin $last_early $last_late]
    if {$skew > $limit} {
        lappend over $clock
    }
}

if {[llength $unclocked]} {
    foreach pin [lrange $unclocked 0 9] {
        puts "  no rising edge at $pin"
    }
    puts "FAIL [llength $unclocked] sink clock pins get no rising clock edge ($corner, $mode)"
    exit 1
}
if {[llength $over]} {
    puts "FAIL clock skew over $limit ps on $over ($corner, $mode)"
    exit 1
}
puts "PASS clock skew at most $limit ps ($corner, $mode)"
