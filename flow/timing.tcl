# PLACED TIMING AT THE SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(REPORT_DIR)

source flow/libraries.tcl
read_corner_libraries SS
read_db $::env(PLACED_ODB)

# The committed SDC takes the slow role's derates (OCV and aging) when no corner role is given.
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns > $reports/tns.txt
report_wns > $reports/wns.txt
report_worst_slack -max > $reports/worst_setup.txt
report_worst_slack -min > $reports/worst_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/hold_ends.txt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.txt

# THRESHOLD MIX
set counts [dict create R 0 L 0 SL 0 other 0]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set file [open $reports/vt.txt w]
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $file [format "%-5s %7d %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts $file [format "%-5s %7d" other [dict get $counts other]]
close $file
report_design_area > $reports/area.txt
