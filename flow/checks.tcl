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
# check_setup answers 1 when it finds nothing; unconstrained endpoints are among its checks.
if {![check_setup -verbose > $reports/check_setup.txt]} {
    lappend failures "check_setup (see check_setup.txt)"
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
