# ROUTER VIOLATIONS
# Nets that detailed routing leaves in a violation are ripped up with the nets of the cells within 3 um of it and routed
# again, up to four rounds, because the final extraction keeps no parasitics while any short remains. Ripping up the
# neighbours too gives the router room where a short only moved between the same few nets.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {3 * $dbu}]
for {set round 1} {$round <= 4} {incr round} {
    set names {}
    set boxes {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} {
                dict set names $name 1
            }
        }
        if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list [expr {int($x1 * $dbu) - $reach}] [expr {int($y1 * $dbu) - $reach}] \
                [expr {int($x2 * $dbu) + $reach}] [expr {int($y2 * $dbu) + $reach}]]
        }
    }
    close $file
    if {[dict size $names] == 0} {
        break
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set names [$net getName] 1
                    }
                }
                break
            }
        }
    }

    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 920 "route repair round $round: [dict size $names] nets routed again"
    detailed_route -output_drc $report -droute_end_iter 30 -verbose 0
}
