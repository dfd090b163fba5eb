# M8 SPREADING STRAPS
# The grid generator takes M8 in the core grid for the next layer that the rails must join, and stops on channels,
# since M8 runs parallel to the rails. These straps are therefore drawn here, after it. Each lies centred on a rail of
# its own net, 0.36 um wide, so that it passes clear of the stacks of the other net's rails 0.27 um away, and it is
# cut where the macro grids lay their own M8 straps. A VDD strap and the VSS strap above it lie 0.81 um apart.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set core [$block getCoreArea]

set strap_width [expr {round(0.36 * $units)}]
set strap_pitch [expr {round(1.62 * $units)}]
set rail_pitch [expr {round(0.27 * $units)}]
set macro_clear_x [expr {round(2.0 * $units)}]
set macro_clear_y [expr {round(1.0 * $units)}]

# Rails of VSS lie on the core's lower edge and every 0.54 um above it, those of VDD halfway between.
set first_centre [dict create VDD [expr {[$core yMin] + $rail_pitch}] VSS [expr {[$core yMin] + 4 * $rail_pitch}]]

# MACROS AND THEIR M8 STRAPS
# Straps longer than 2 um are the macro grids'; the stacks' M8 pads are shorter.
set macro_outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macro_outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set long_m8 {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDX] > round(2.0 * $units)} {
                lappend long_m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc grown {boxes dx dy} {
    lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
    }
}

# The macro grids' M8 straps run on past the macros to the far edge of the M9 straps that they meet, so the spreading
# straps keep clear of the macros and of those straps.
set strap_clear [expr {round(0.3 * $units)}]
set keep_out [concat [grown $macro_outlines $macro_clear_x $macro_clear_y] [grown $long_m8 $strap_clear $strap_clear]]

# RAIL STACKS UNDER MACRO STRAPS
# A macro grid's M8 straps run on to the far edge of an M9 strap that crosses the macro's edge, up to 3 um out, and
# there they can pass over the first rails beyond the rows' 2 um halo. The stacks of those rails would break the cut
# and metal spacing of the macro grid's vias, so they are removed; each such rail keeps its other stacks.
set stack_clear [expr {round(0.15 * $units)}]
set macro_straps [grown $long_m8 $stack_clear $stack_clear]
proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set patch [expr {![$box isVia] && [[$box getTechLayer] getName] ni {M1 M2}
                && max([$box getDX], [$box getDY]) <= round(2.0 * $units)}]
            if {([$box isVia] || $patch) && ![inside_any $x $y $macro_outlines] && [inside_any $x $y $macro_straps]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
utl::info FLW 950 "pdn: $removed rail stack shapes under macro straps removed"

# CROSSING VIA
# Cuts of 40 nm at a pitch of 114 nm, as the grid generator lays them between M8 and M9, across the full overlap.
proc crossing_via {block tech m9_width strap_width} {
    set cut 40
    set pitch 114
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer M8]
    $params setCutLayer [$tech findLayer V8]
    $params setTopLayer [$tech findLayer M9]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setNumCutCols [expr {($m9_width - $cut) / $pitch + 1}]
    $params setNumCutRows [expr {($strap_width - $cut) / $pitch + 1}]
    set name spread_via_${m9_width}_${strap_width}
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
        $via setViaParams $params
    }
    return $via
}

proc free_spans {low high y_low y_high boxes} {
    set spans [list [list $low $high]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y_high <= $y0 || $y_low >= $y1} {
            continue
        }
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$b <= $x0 || $a >= $x1} {
                lappend next $span
                continue
            }
            if {$a < $x0} {
                lappend next [list $a $x0]
            }
            if {$b > $x1} {
                lappend next [list $x1 $b]
            }
        }
        set spans $next
    }
    return $spans
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m9_straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend m9_straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set m9_straps [lsort -unique -index 0 -integer $m9_straps]

    # Vias go only on straps of the common width, whose cuts line up with those of the rail stacks beneath.
    set widths {}
    foreach strap $m9_straps {
        dict incr widths [expr {[lindex $strap 1] - [lindex $strap 0]}]
    }
    set common_width [lindex [lsort -stride 2 -index 1 -integer -decreasing $widths] 0]
    set crossing [crossing_via $block $tech $common_width $strap_width]
    set swire [odb::dbSWire_create $net ROUTED]
    set straps 0
    set vias 0
    for {set y [dict get $first_centre $net_name]} {$y + $strap_width / 2 <= [$core yMax]} {incr y $strap_pitch} {
        set y_low [expr {$y - $strap_width / 2}]
        set y_high [expr {$y_low + $strap_width}]
        foreach span [free_spans [$core xMin] [$core xMax] $y_low $y_high $keep_out] {
            lassign $span x_low x_high
            set crossings {}
            foreach strap $m9_straps {
                lassign $strap m9_low m9_high
                if {$m9_low >= $x_low && $m9_high <= $x_high && $m9_high - $m9_low == $common_width} {
                    lappend crossings [expr {($m9_low + $m9_high) / 2}]
                }
            }
            if {[llength $crossings] < 2} {
                continue
            }
            odb::dbSBox_create $swire $m8 $x_low $y_low $x_high $y_high STRIPE
            incr straps
            foreach x $crossings {
                odb::dbSBox_create $swire $crossing $x $y STRIPE
                incr vias
            }
        }
    }
    puts "pdn_spread: $net_name $straps M8 straps, $vias vias to M9"
}
