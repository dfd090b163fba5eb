source scripts/timing_setup.tcl

# CLOCK NETWORK
# The timer's is_clock pin property marks only the clock inputs of registers, gates and macros, and none of the
# buffer pins. The network is therefore traced from the clock ports, through every cell with a combinational arc
# from a pin on a clock net, down to the register and macro clock pins.
set limit 60
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set kinds {}
set pending {}
foreach port {clk ring_clk} {
    dict set kinds $port port
    lappend pending [[[sta::find_pin $port] term] net]
}
set traced {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $traced [get_full_name $net]]} {
        continue
    }
    dict set traced [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $register_pins $name]} {
            dict set kinds $name sink
            continue
        }
        set outputs {}
        foreach edge [concat {*}[get_timing_edges -of_objects [get_cells -of_objects $pin]]] {
            if {[$edge role] eq "combinational" && [get_full_name [$edge from_pin]] eq $name} {
                lappend outputs [$edge to_pin]
            }
        }
        if {![llength $outputs]} {
            dict set kinds $name other
            continue
        }
        dict set kinds $name input
        foreach output $outputs {
            dict set kinds [get_full_name $output] output
            lappend pending [get_nets -of_objects $output]
        }
    }
}

# A register that the timer clocks and the trace does not reach would go unmeasured.
set missed {}
foreach clock {clk ring_clk} {
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![dict exists $kinds [get_full_name $pin]]} {
            lappend missed [get_full_name $pin]
        }
    }
}
if {[llength $missed]} {
    foreach name [lrange $missed 0 9] {
        puts "  not traced: $name"
    }
    puts "FAIL [llength $missed] clocked register pins lie outside the traced clock network ($corner, $mode)"
    exit 1
}

# TRANSITION
proc master {name} {
    set pin [get_pins -quiet $name]
    expr {[llength $pin] ? [get_property [get_cells -of_objects $pin] ref_name] : "port"}
}

set slews {}
set counts {port 0 input 0 output 0 sink 0 other 0}
dict for {name kind} $kinds {
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    set slew [get_property $object slew_max]
    if {$slew in {INF -INF}} {
        error "no transition at $name"
    }
    lappend slews [list $slew $kind $name]
    dict incr counts $kind
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] <= $limit} {
        break
    }
    incr over
}

# REPORT
set labels {port ports input "tree cell inputs" output "tree cell outputs" sink sinks other "other loads"}
puts [format "CLOCK_SLEW %s %s pins %d worst %.1f ps over %d" $corner $mode [llength $slews] [lindex $slews 0 0] $over]
foreach kind {port input output sink other} {
    set worst [lsearch -inline -index 1 $slews $kind]
    if {$worst ne ""} {
        puts [format "  %-17s %5d  worst %.1f ps at %s (%s)" [dict get $labels $kind] [dict get $counts $kind] \
            [lindex $worst 0] [lindex $worst 2] [master [lindex $worst 2]]]
    }
}
foreach entry [lrange $slews 0 [expr {min($over, 10) - 1}]] {
    lassign $entry slew kind name
    puts [format "  %.1f ps %s %s (%s)" $slew [dict get $labels $kind] $name [master $name]]
}
if {$over} {
    puts "FAIL $over clock pins over $limit ps ($corner, $mode)"
    exit 1
}
puts "PASS clock transition at most $limit ps at every tree pin ($corner, $mode)"
