source scripts/timing_setup.tcl

# ACTIVITY
if {![file exists $::env(CHECK_VCD)]} {
    error "no activity $::env(CHECK_VCD)"
}
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_activity_annotation

# POWER BY GROUP
with_output_to_variable report { report_power }
puts $report
set power {}
set leakage {}
foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line -> group leak total]} {
        dict set power $group $total
        dict set leakage $group $leak
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $power $group]} {
        error "no $group line in the power report"
    }
}
set cells [expr {[dict get $power Sequential] + [dict get $power Combinational] + [dict get $power Clock]}]
set cell_leakage [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
puts [format "POWER standard_cells %.6e macros %.6e W" $cells [dict get $power Macro]]
puts [format "LEAKAGE standard_cells %.6e W" $cell_leakage]

# LEAKAGE BY INSTANCE
# One line for each standard cell with leakage: instance, cell and watts
set out [open $::env(CHECK_LEAKAGE_OUT) w]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        continue
    }
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]
    if {$watts > 0} {
        puts $out "[get_full_name $cell] $master $watts"
    }
}
close $out
