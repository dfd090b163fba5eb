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
foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set power $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $power $group]} {
        error "no $group line in the power report"
    }
}
set cells [expr {[dict get $power Sequential] + [dict get $power Combinational] + [dict get $power Clock]}]
puts [format "POWER standard_cells %.6e macros %.6e W" $cells [dict get $power Macro]]
