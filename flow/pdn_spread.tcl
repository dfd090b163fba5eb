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
set macro_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDX] > round(2.0 * $units)} {
                lappend macro_straps [list $net_name $box]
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

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc overlaps_any {box boxes} {
    lassign $box a0 b0 a1 b1
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
            return 1
        }
    }
    return 0
}

# M9 STRAPS
# Vias go only on straps of the common width, whose cuts line up with those of the rail stacks beneath.
set m9_straps [dict create]
foreach net_name {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend found [list [$box xMin] [$box xMax]]
            }
        }
    }
    set widths {}
    foreach strap $found {
        dict incr widths [expr {[lindex $strap 1] - [lindex $strap 0]}]
    }
    set common_width [lindex [lsort -stride 2 -index 1 -integer -decreasing $widths] 0]
    dict set m9_straps $net_name [lmap strap [lsort -unique -index 0 -integer $found] {
        if {[lindex $strap 1] - [lindex $strap 0] != $common_width} continue
        set strap
    }]
}

# M8 TO M9 VIA
# Cuts of 40 nm at a pitch of 114 nm, as the grid generator lays them between M8 and M9, across an overlap of the two
# metals with at least 35 nm from the cut array to its edge.
set via_cut 40
set via_pitch 114
set via_span [expr {$via_cut + 2 * 35}] ;# overlap that holds one cut
set via_geometry [list $via_cut $via_pitch $via_span]

proc via_cuts {length geometry} {
    lassign $geometry cut pitch span
    expr {($length - $span) / $pitch + 1}
}

proc crossing_via {block tech width height geometry} {
    lassign $geometry cut pitch
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer M8]
    $params setCutLayer [$tech findLayer V8]
    $params setTopLayer [$tech findLayer M9]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setNumCutCols [via_cuts $width $geometry]
    $params setNumCutRows [via_cuts $height $geometry]
    set name spread_via_${width}_${height}
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
        $via setViaParams $params
    }
    return $via
}

# MACRO LINKS
# Without these links a macro grid's M8 straps reach only the M9 straps over the macro, and within a macro row its
# current can leave only along those M9 straps to the corridor. Each side of a macro is therefore joined to the
# spreading straps beside it through a shared M9 strap outside the macro: the macro's straps run onto one part of it,
# the spreading straps start 0.3 um further on, and each has its own vias. A shared strap joins only its own net, so
# the nets take turns in bands about 8 um tall, in opposite order on the two sides of a macro, which gives a channel
# between two macros both nets at every height. No link reaches more than 6 um past the macro, so that the macro's
# straps pass over the rail stacks of at most one strap of the other net.
set split_gap [expr {round(0.15 * $units)}]
set strap_clear [expr {round(0.3 * $units)}]
set edge_gap [expr {round(0.3 * $units)}]
set min_overlap [expr {round(0.5 * $units)}]
set max_reach [expr {round(6.0 * $units)}]
set band_height [expr {8.0 * $units}]
set limits [list $split_gap $strap_clear $edge_gap $min_overlap $max_reach]
set halo [expr {round(0.5 * $units)}]

# The spreading straps start 0.15 um before the middle of the shared strap, so that they cover the rail stacks on it.
proc shared_strap {straps edge side limits} {
    lassign $limits split_gap strap_clear edge_gap min_overlap max_reach
    if {$side < 0} {
        set straps [lreverse $straps]
    }
    foreach strap $straps {
        lassign $strap x0 x1
        set near [expr {$side > 0 ? $x0 : $x1}]
        set far [expr {$side > 0 ? $x1 : $x0}]
        set inner [expr {$side * ($near - $edge)}]
        set outer [expr {$side * ($far - $edge)}]
        set start [expr {max(($inner + $outer) / 2 - $split_gap, $edge_gap)}]
        if {$start > $max_reach} {
            return {}
        }
        if {$outer - $start >= $min_overlap && $start - $strap_clear - $inner >= $min_overlap} {
            return [list $x0 $x1 [expr {$edge + $side * $start}]]
        }
    }
    return {}
}

set links {}
set unlinked {}
foreach outline $macro_outlines {
    lassign $outline macro_x0 macro_y0 macro_x1 macro_y1
    set others [grown [lsearch -all -inline -not -exact $macro_outlines $outline] $halo $halo]
    set bands [expr {max(1, round(($macro_y1 - $macro_y0) / $band_height))}]
    foreach side {-1 1} {
        set edge [expr {$side > 0 ? $macro_x1 : $macro_x0}]
        for {set band 0} {$band < $bands} {incr band} {
            set band_y0 [expr {$macro_y0 + ($macro_y1 - $macro_y0) * $band / $bands}]
            set band_y1 [expr {$macro_y0 + ($macro_y1 - $macro_y0) * ($band + 1) / $bands}]
            set order [expr {($band + ($side > 0)) % 2 ? {VSS VDD} : {VDD VSS}}]
            set chosen {}
            foreach net_name $order {
                set has_straps 0
                foreach strap $macro_straps {
                    lassign $strap strap_net box
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$strap_net eq $net_name && $y >= $band_y0 && $y < $band_y1
                            && [$box xMax] > $macro_x0 && [$box xMin] < $macro_x1} {
                        set has_straps 1
                        break
                    }
                }
                set shared [shared_strap [dict get $m9_straps $net_name] $edge $side $limits]
                if {!$has_straps || $shared eq ""} {
                    continue
                }
                set reach [expr {[lindex $shared 2] + $side * $min_overlap}]
                set clear_of_column [expr {$edge + $side * ($halo + 1)}]
                set zone [list [expr {min($clear_of_column, $reach)}] $band_y0 [expr {max($clear_of_column, $reach)}] $band_y1]
                if {[overlaps_any $zone $others] || $reach <= [$core xMin] || $reach >= [$core xMax]} {
                    continue
                }
                set chosen [concat [list $net_name $side $band_y0 $band_y1] $shared [list $outline]]
                break
            }
            if {$chosen ne ""} {
                lappend links $chosen
            } else {
                # unlinked side keeps 2 um
                set far_edge [expr {$edge + $side * $macro_clear_x}]
                lappend unlinked [list [expr {min($edge, $far_edge)}] [expr {$band_y0 - $macro_clear_y}] \
                    [expr {max($edge, $far_edge)}] [expr {$band_y1 + $macro_clear_y}]]
            }
        }
    }
}

# NEW EXTENTS OF THE MACRO STRAPS
# In a linked band the straps of the linked net run on to the shared strap, and no strap of the other net passes it.
set strap_plan {}
set strap_boxes {}
foreach strap $macro_straps {
    lassign $strap net_name box
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set mine {}
    foreach link $links {
        lassign $link link_net side band_y0 band_y1 shared_x0 shared_x1 start outline
        lassign $outline macro_x0 macro_y0 macro_x1 macro_y1
        if {$y < $band_y0 || $y >= $band_y1 || $x1 <= $macro_x0 || $x0 >= $macro_x1} {
            continue
        }
        set end [expr {$start - $side * $strap_clear}]
        if {$side > 0 && ($link_net eq $net_name || $x1 > $end)} {
            set x1 $end
        } elseif {$side < 0 && ($link_net eq $net_name || $x0 < $end)} {
            set x0 $end
        }
        if {$link_net eq $net_name} {
            lappend mine [list $shared_x0 $shared_x1]
        }
    }
    lappend strap_plan [list $net_name $box $x0 $x1 $mine]
    lappend strap_boxes [list $x0 [$box yMin] $x1 [$box yMax]]
}

# KEEP-OUT OF THE SPREADING STRAPS
# The spreading straps keep 0.3 um from the macros and from the macro grids' straps.
set keep_out [concat [grown $macro_outlines $strap_clear $macro_clear_y] $unlinked \
    [grown $strap_boxes $strap_clear $strap_clear]]

# The via of a special-wire box, from the block's own vias or the technology's
proc box_via {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return $via
}

# RAIL STACKS UNDER MACRO STRAPS
# A macro grid's M8 straps can pass over the rails beyond the rows' 2 um halo, where they run on to an M9 strap outside
# the macro. The stacks of those rails would break the cut and metal spacing of the macro grid's vias, so they are
# removed. So are the stacks that the grid generator moved off the middle of a shared strap, where a row ends on it,
# since their cuts fall between those of the spreading straps' vias. Each such rail keeps its stacks on other straps.
set stack_clear [expr {round(0.15 * $units)}]
set clear_boxes [grown $strap_boxes $stack_clear $stack_clear]
set off_centre {}
foreach link $links {
    lassign $link link_net side band_y0 band_y1 shared_x0 shared_x1
    lappend off_centre [list $shared_x0 $shared_x1 $band_y0 $band_y1]
}
proc off_centre_stack {x y straps} {
    foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x >= $x0 && $x <= $x1 && $x != ($x0 + $x1) / 2 && $y >= $y0 && $y < $y1} {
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
            if {[$box isVia]} {
                set via [box_via $box]
                set stack [expr {[[$via getBottomLayer] getName] ne "M1"}]
            } else {
                set stack [expr {[[$box getTechLayer] getName] ni {M1 M2}
                    && max([$box getDX], [$box getDY]) <= round(2.0 * $units)}]
            }
            if {$stack && ![inside_any $x $y $macro_outlines]
                    && ([inside_any $x $y $clear_boxes] || [off_centre_stack $x $y $off_centre])} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
utl::info FLW 950 "pdn: $removed rail stack shapes under macro straps removed"

# SUPPLY SHAPES AFTER THE REMOVAL
# M2 rails and the bottoms of their stacks, and V8 vias by net and row
set rails [dict create VDD {} VSS {}]
set stacks [dict create]
set strap_vias [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set bottom [[[box_via $box] getBottomLayer] getName]
                lassign [$box getViaXY] x y
                if {$bottom eq "M2"} {
                    dict lappend stacks "$net_name $y" $x
                } elseif {$bottom eq "M8"} {
                    dict lappend strap_vias "$net_name $y" $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                dict lappend rails $net_name [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}

# RAILS LEFT WITHOUT A STACK
foreach net_name {VDD VSS} {
    set floating 0
    foreach rail [dict get $rails $net_name] {
        lassign $rail x0 x1 y
        set found 0
        if {[dict exists $stacks "$net_name $y"]} {
            foreach x [dict get $stacks "$net_name $y"] {
                if {$x >= $x0 && $x <= $x1} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            incr floating
            if {$floating <= 5} {
                utl::warn FLW 952 "pdn: $net_name rail at y [expr {double($y) / $units}] from [expr {double($x0) / $units}] to [expr {double($x1) / $units}] has no stack"
            }
        }
    }
    if {$floating} {
        utl::error FLW 953 "pdn: $floating $net_name rails have no stack left"
    }
}

# LINKED MACRO STRAPS
# A strap keeps the vias that still lie on it, and gets new ones where it now reaches a strap of its net.
set changed 0
set gone [dict create]
foreach plan $strap_plan {
    lassign $plan net_name box x0 x1 mine
    set old_x0 [$box xMin]
    set old_x1 [$box xMax]
    if {$x0 == $old_x0 && $x1 == $old_x1} {
        continue
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    set y [expr {($y0 + $y1) / 2}]
    set wire [$box getSWire]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
    incr changed

    set kept {}
    if {[dict exists $strap_vias "$net_name $y"]} {
        foreach via [dict get $strap_vias "$net_name $y"] {
            if {[dict exists $gone $via]} {
                continue
            }
            set centre [lindex [$via getViaXY] 0]
            if {$centre < $old_x0 || $centre > $old_x1} {
                continue
            }
            if {[$via xMin] < $x0 || [$via xMax] > $x1} {
                odb::dbSBox_destroy $via
                dict set gone $via 1
            } else {
                lappend kept $centre
            }
        }
    }
    foreach m9 [dict get $m9_straps $net_name] {
        lassign $m9 m9_x0 m9_x1
        set low [expr {max($m9_x0, $x0)}]
        set high [expr {min($m9_x1, $x1)}]
        set reached [expr {$m9_x0 >= $old_x1 || $m9_x1 <= $old_x0}]
        if {$high - $low < $min_overlap || !($reached || $m9 in $mine)} {
            continue
        }
        set has_via 0
        foreach centre $kept {
            if {$centre >= $m9_x0 && $centre <= $m9_x1} {
                set has_via 1
            }
        }
        if {!$has_via} {
            set via [crossing_via $block $tech [expr {$high - $low}] [expr {$y1 - $y0}] $via_geometry]
            odb::dbSBox_create $wire $via [expr {($low + $high) / 2}] $y STRIPE
        }
    }
}
utl::info FLW 951 "pdn: [llength $links] macro links, $changed macro straps changed"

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
    set straps [dict get $m9_straps $net_name]
    set common_width [expr {[lindex $straps 0 1] - [lindex $straps 0 0]}]
    set crossing [crossing_via $block $tech $common_width $strap_width $via_geometry]
    set full_columns [via_cuts $common_width $via_geometry]
    set shared {}
    foreach link $links {
        lassign $link link_net side band_y0 band_y1 shared_x0 shared_x1
        if {$link_net eq $net_name} {
            lappend shared [list $shared_x0 $shared_x1 $band_y0 $band_y1]
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    set vias 0
    for {set y [dict get $first_centre $net_name]} {$y + $strap_width / 2 <= [$core yMax]} {incr y $strap_pitch} {
        set y_low [expr {$y - $strap_width / 2}]
        set y_high [expr {$y_low + $strap_width}]
        foreach span [free_spans [$core xMin] [$core xMax] $y_low $y_high $keep_out] {
            lassign $span x_low x_high
            set crossings {}
            foreach strap $straps {
                lassign $strap m9_low m9_high
                if {$m9_low >= $x_low && $m9_high <= $x_high} {
                    lappend crossings [list [expr {($m9_low + $m9_high) / 2}] $crossing]
                }
            }

            # Part of a shared strap, beside a macro's straps that end on it. The cuts keep the columns of a full
            # crossing, so that those over the rail stack are the stack's own.
            foreach strap $shared {
                lassign $strap m9_low m9_high band_y0 band_y1
                set low [expr {max($m9_low, $x_low)}]
                set high [expr {min($m9_high, $x_high)}]
                if {$y < $band_y0 || $y >= $band_y1 || $high - $low < $min_overlap || $high - $low >= $common_width} {
                    continue
                }
                set columns {}
                for {set column 0} {$column < $full_columns} {incr column} {
                    set x [expr {($m9_low + $m9_high) / 2 + (2 * $column - $full_columns + 1) * $via_pitch / 2}]
                    if {$x - $via_span / 2 >= $low && $x + $via_span / 2 <= $high} {
                        lappend columns $x
                    }
                }
                if {[llength $columns] >= 2} {
                    set width [expr {[lindex $columns end] - [lindex $columns 0] + $via_span}]
                    lappend crossings [list [expr {([lindex $columns 0] + [lindex $columns end]) / 2}] \
                        [crossing_via $block $tech $width $strap_width $via_geometry]]
                }
            }
            if {[llength $crossings] < 2} {
                continue
            }
            odb::dbSBox_create $swire $m8 $x_low $y_low $x_high $y_high STRIPE
            incr count
            foreach crossing_at $crossings {
                lassign $crossing_at x via
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr vias
            }
        }
    }
    puts "pdn_spread: $net_name $count M8 straps, $vias vias to M9"
}
