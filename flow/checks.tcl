# LIBRARIES AND LAYOUT
set reports $::env(REPORT_DIR)
source flow/libraries.tcl
read_corner_libraries SS
read_db $::env(PLACED_ODB)

# CONSTRAINTS
# A query of the constraints that finds nothing is only a warning to the timer, so each one is counted here.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [original_COMMAND {*}$args]
        if {[llength $result] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $result
    }]
}
read_sdc $::env(TIMING_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename original_$command $command
}

set failures {}
if {[llength $unmatched] > 0} {
    lappend failures "constraints that match nothing: [join $unmatched {; }]"
}
# check_setup answers 1 when it finds nothing; unconstrained endpoints are among its checks. The clock pins of spare
# flops are tied low by their group's own tie cell, so those alone may stand unclocked.
if {![check_setup -verbose > $reports/check_setup.txt]} {
    set report [open $reports/check_setup.txt]
    set lines [split [string trim [read $report]] "\n"]
    close $report
    set block [ord::get_db_block]
    set spares 0
    set others {}
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $lines 0] -> count]} {
        foreach line [lrange $lines 1 end] {
            set pin [string trim $line]
            if {[regexp {^(spare_\d+)_flop/CLK$} $pin -> group]} {
                set net [[[$block findInst ${group}_flop] findITerm CLK] getNet]
                if {$net ne "NULL" && [$net getName] eq "${group}_low"} {
                    incr spares
                    continue
                }
            }
            lappend others $pin
        }
        if {$spares + [llength $others] != $count} {
            lappend others "[expr {$count - $spares - [llength $others]}] pins not listed"
        }
    } else {
        set others [list [lindex $lines 0]]
    }
    if {[llength $others] > 0} {
        lappend failures "check_setup (see check_setup.txt): [lrange $others 0 4]"
    } else {
        puts "check_setup: only the clock pins of $spares spare flops, tied low in their groups, are unclocked"
    }
}

# PLACEMENT AND SUPPLY
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "constraints, placement and supply checks pass"
