# ROUTER VIOLATIONS
# Nets that detailed routing leaves in a violation are ripped up and routed again, up to three rounds, because the
# final extraction keeps no parasitics while any short remains.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    set names {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} {
                dict set names $name 1
            }
        }
    }
    close $file
    if {[dict size $names] == 0} {
        break
    }

    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 920 "route repair round $round: [dict size $names] nets routed again"
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 0
}
