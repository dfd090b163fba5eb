# SPARE CELL GROUPS
# Each group holds the gates that a metal-only fix most often needs, with its own tie cells. Every input is tied low,
# the outputs are left open, and the flop has no clock and joins no chain. Gates and tie cells are dont_touch; the
# flop is left free, since the tree builder stops on a dont_touch flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

set group_cells {
    inv_0 INVx2_ASAP7_75t_R
    inv_1 INVx2_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    buf BUFx4_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}

# FREE AREA
# A group may stand wherever a cell may: inside the core and clear of every macro and its halo.
lassign $::env(SPARE_KEEPOUT) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}

proc spare_blocked {x y keepouts margin} {
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# SITES
# The points of a square grid over the core. A point under a macro moves to the nearest free point within one
# pitch, so that the channels and bands beside the macros keep their groups, and points that come closer than half a
# pitch to a group already taken are dropped.
set margin [expr {round(1.0 * $dbu)}]
set step [expr {round(1.0 * $dbu)}]
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set best {}
        set best_distance {}
        for {set dy [expr {-$pitch}]} {$dy <= $pitch} {incr dy $step} {
            for {set dx [expr {-$pitch}]} {$dx <= $pitch} {incr dx $step} {
                set px [expr {$x + $dx}]
                set py [expr {$y + $dy}]
                if {$px < [$core xMin] + $margin || $px > [$core xMax] - $margin
                        || $py < [$core yMin] + $margin || $py > [$core yMax] - $margin} {
                    continue
                }
                set distance [expr {abs($dx) + abs($dy)}]
                if {$best_distance ne "" && $distance >= $best_distance} {
                    continue
                }
                if {![spare_blocked $px $py $keepouts $margin]} {
                    set best [list $px $py]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            continue
        }
        set near 0
        foreach site $sites {
            if {abs([lindex $site 0] - [lindex $best 0]) + abs([lindex $site 1] - [lindex $best 1]) < $pitch / 2} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend sites $best
        }
    }
}

# GROUPS
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
set count 0
set area 0
foreach site $sites {
    lassign $site x y
    set prefix [format "spare_%03d" $count]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbInst_create $block $tie_low ${prefix}_tie_low]
    set high [odb::dbInst_create $block $tie_high ${prefix}_tie_high]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net
    set members [list $low $high]
    foreach {name master_name} $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 971 "no master $master_name for the spare cells"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low_net
            }
        }
        lappend members $inst
    }

    # The cells of a group stand in two rows about its point, and detailed placement makes them legal.
    set half [expr {[llength $members] / 2}]
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] row {0 1} {
        set width 0
        foreach inst $part {
            incr width [[$inst getMaster] getWidth]
        }
        set cursor [expr {$x - $width / 2}]
        foreach inst $part {
            set master [$inst getMaster]
            $inst setLocation $cursor [expr {$y + $row * [$master getHeight]}]
            $inst setPlacementStatus PLACED
            incr cursor [$master getWidth]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {![string match SDF* [$master getName]]} {
                $inst setDoNotTouch 1
            }
        }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr count
}
global_connect

# COVERAGE
# The farthest point of the free area from its nearest group, sampled every 2 um
set farthest 0.0
set sample [expr {round(2.0 * $dbu)}]
for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
    for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
        if {[spare_blocked $x $y $keepouts 0]} {
            continue
        }
        set nearest {}
        foreach site $sites {
            set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set farthest [expr {max($farthest, $nearest / $dbu)}]
    }
}
utl::info FLW 972 [format "%d spare groups of %d cells, %.1f um2; every free point within %.1f um of a group" \
    $count [expr {[llength $group_cells] / 2 + 2}] $area $farthest]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "groups %d\ncells %d\narea_um2 %.2f\nfarthest_um %.1f\npitch_um %s" $count \
    [expr {$count * ([llength $group_cells] / 2 + 2)}] $area $farthest $::env(SPARE_PITCH)]
foreach site $sites {
    puts $report [format "group %.3f %.3f" [expr {double([lindex $site 0]) / $dbu}] [expr {double([lindex $site 1]) / $dbu}]]
}
close $report
