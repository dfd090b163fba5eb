# LIBRARIES
# ECO_SESSION = signoff times both modes at SS and FF, each corner in its own role with the parasitics read ahead of
# the constraints, as the sign-off does. Release 1.1's database was made with the older session below, which reads
# synthesis's copy of the func constraints once for both corners, and is kept so that it rebuilds exactly.
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(REPORT_DIR)
set signoff_session [expr {[info exists ::env(ECO_SESSION)] && $::env(ECO_SESSION) eq "signoff"}]
source flow/libraries.tcl
if {$signoff_session} {
    foreach tag {SS FF} {
        read_corner_libraries $tag
    }
} else {
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        read_corner_libraries $tag $corner
    }
}
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
source $platform/setRC.tcl
source $::env(FLOW_DIR)/extraction.tcl
if {$signoff_session} {
    source $::env(FLOW_DIR)/eco_timing.tcl
    eco_timing::session [eco_timing::own_parasitics $reports/routed.spef]
} else {
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)
    set_propagated_clock [all_clocks]
}

# The extraction refuses a layout with router violations. The stage then leaves the routed database as it stands and
# says so: a repair on placement estimates resized 74,702 cells and undid the routing, which is no ECO. The extracted
# parasitics are written and read back as annotations, which the incremental global route leaves in place for the
# nets that it does not touch.
proc parasitics {platform} {
    if {[catch {extract_routed} message]} {
        estimate_parasitics -placement
        return "placement estimates (extraction refused: $message)"
    }
    set spef $::env(REPORT_DIR)/routed.spef
    write_spef $spef
    if {$::signoff_session} {
        foreach corner {SS FF} {
            read_spef -name $corner $spef
        }
    } else {
        read_spef $spef
    }
    return "extracted"
}
if {$signoff_session} {
    set parasitics_before extracted
} else {
    set parasitics_before [parasitics $platform]
}

# Slacks in ps.
proc misses {} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    dict create setup $setup hold $hold slew $slew capacitance $capacitance
}

# Pins of a report_check_types listing that are over their slew limit
proc slew_violators {path} {
    set file [open $path]
    set pins {}
    set section ""
    foreach line [split [read $file] \n] {
        if {[regexp {^max (\S+)} $line -> section]} {
            continue
        }
        if {$section eq "slew" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}

proc report_state {name} {
    set reports $::env(REPORT_DIR)
    report_worst_slack -max > $reports/${name}_slack.txt
    report_worst_slack -min >> $reports/${name}_slack.txt
    report_tns >> $reports/${name}_slack.txt
    report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.txt
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/${name}_setup_ends.txt
    report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/${name}_hold_ends.txt
}

# CLOCK TREE PINS
# The tree is built to its slew bound on estimated wires, and its routed nets read up to 62 ps at the slow corner
# against the 60 ps limit. The buffer or gate that drives a clock net with a pin over a threshold below the limit
# (the level's ECO_CLOCK_SLEW, 55 ps unless it sets one) is taken one size up, or an LVT leaf buffer to SLVT, which
# leaves the sign-off's own extraction a few ps.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set clock_sizes {
    {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
    {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
    {BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL}
}
proc next_size {master} {
    foreach sizes $::clock_sizes {
        set index [lsearch -exact $sizes $master]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            return [lindex $sizes [expr {$index + 1}]]
        }
    }
    return ""
}
# CLOCK NETS
# The timer's is_clock property leaves out every buffer pin, so the clock nets are traced from the ports, through each
# cell with a combinational arc from a clock net, down to the register clock pins.
proc clock_nets {} {
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
    }
    set traced {}
    set pending [lmap port {clk ring_clk} {[[sta::find_pin $port] term] net}]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $traced [get_full_name $net]]} {
            continue
        }
        dict set traced [get_full_name $net] $net
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $register_pins $name]} {
                continue
            }
            foreach edge [concat {*}[get_timing_edges -of_objects [get_cells -of_objects $pin]]] {
                if {[$edge role] eq "combinational" && [get_full_name [$edge from_pin]] eq $name} {
                    lappend pending [get_nets -of_objects [$edge to_pin]]
                }
            }
        }
    }
    return $traced
}

# Every input pin on a clock net is read, tree buffers and gates included.
proc slow_clock_drivers {} {
    set drivers {}
    dict for {name net} [clock_nets] {
        set slow 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $pin slew_max] > $::clock_slew_limit} {
                set slow 1
            }
        }
        if {$slow} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] [get_property $cell ref_name]
            }
        }
    }
    return $drivers
}

source $::env(FLOW_DIR)/port_buffers.tcl

# True where the point (x, y), in database units, lies inside a macro box grown by the clearance
proc over_macro {x y macros {clearance 0}} {
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
            return 1
        }
    }
    return 0
}

# The point of a net's routed wire, in database units, that lies clear of every macro by 1 um and furthest from both
# its driver and its load, at least 20 um from each; empty where there is none. The ends of each wire segment are
# the points looked at.
proc route_point_off_macros {net from to macros dbu} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set best ""
    set best_distance [expr {20 * $dbu}]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isSegment]} {
            continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
            set y [expr {($y0 + $y1) / 2}]
            set ends [list [list $x0 $y] [list $x1 $y]]
        } else {
            set x [expr {($x0 + $x1) / 2}]
            set ends [list [list $x $y0] [list $x $y1]]
        }
        foreach end $ends {
            lassign $end x y
            if {[over_macro $x $y $macros $dbu]} {
                continue
            }
            set distance [expr {min(abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]),
                abs($x - [lindex $to 0]) + abs($y - [lindex $to 1]))}]
            if {$distance > $best_distance} {
                set best_distance $distance
                set best [list $x $y]
            }
        }
    }
    return $best
}

# Every miss that the repairs take, with the clock drivers to size up
proc measure {block} {
    set state [misses]
    set drivers [slow_clock_drivers]
    dict set state drivers $drivers
    dict set state clock [dict size $drivers]
    dict set state ports [llength [bare_ports $block]]
    return $state
}

set before [measure $block]
report_state before
set summary [open $reports/summary.txt w]
puts $summary [format "before (%s): setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, %d clock nets over %.0f ps, %d ports without a buffer" \
    $parasitics_before [dict get $before setup] [dict get $before hold] [dict get $before slew] \
    [dict get $before capacitance] [dict get $before clock] $clock_slew_limit [dict get $before ports]]

# The own extraction reads setup at SS about 2 ps kinder than the sign-off's (runs record 13), so the sign-off
# session keeps 5 ps of setup in hand.
set setup_margin [expr {$signoff_session ? 5.0 : 0.0}]

proc clean {state} {
    expr {[dict get $state setup] >= $::setup_margin && [dict get $state hold] >= 0 && [dict get $state slew] == 0
        && [dict get $state capacitance] == 0 && [dict get $state clock] == 0 && [dict get $state ports] == 0}
}

# REPAIR
# Only new and resized cells may move. The wires of every net whose pins changed or moved are removed, so that the
# router lays them again in the incremental pass. Later rounds take what the first left: a clock net whose upsized
# driver was legalized further away read 60.4 ps after its new route (run 28), and a tree buffer's input can need its
# driver two or three sizes up, one size a round.
set state $before
set electrical $reports/before_electrical.txt
if {$parasitics_before ne "extracted"} {
    puts $summary "not repaired: the router's violations stop the extraction, so the routed database is taken as it stands"
} elseif {[clean $state]} {
    puts $summary "no miss: the routed database is taken as it stands"
}
for {set eco_round 1} {$eco_round <= 4 && $parasitics_before eq "extracted" && ![clean $state]} {incr eco_round} {
    set fillers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fillers} {
            lappend fillers $master
        }
    }
    remove_fillers
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental

    # Each kind of miss gets only its own repair, on the cells of failing paths, because a repair of the whole
    # design resizes tens of thousands of cells and the routing would have to be laid again.
    set restored [restore_port_buffers $block]
    if {[llength $restored]} {
        puts $summary "port buffers restored: $restored"
    }
    set largest {}
    dict for {name master} [dict get $state drivers] {
        set larger [next_size $master]
        if {$larger eq ""} {
            puts $summary "clock driver $name ($master) has no larger size"
            lappend largest $name
            continue
        }
        set inst [$block findInst $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells $name] $larger
        $inst setDoNotTouch $kept
        puts $summary "clock driver $name: $master to $larger"
    }

    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Behind a clock driver of the largest size, the wire itself is too long: run 49's four tree pins over 60 ps
    # each sat 69 to 118 um from such a driver. Where the level asks for it (ECO_CLOCK_HALFWAY), each of its loads
    # over the threshold gets an SLVT buffer halfway along, which the sizing above takes further up in the next round
    # if its own net is still slow. The buffer delays its branch, which the skew must have room for.
    set clock_halfway 0
    foreach name [expr {$::env(ECO_CLOCK_HALFWAY) ? $largest : {}}] {
        set driver_inst [$block findInst $name]
        set from [$driver_inst getLocation]
        set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $load slew_max] <= $clock_slew_limit} {
                continue
            }
            set load_inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
            set to [$load_inst getLocation]
            set middle_x [expr {([lindex $from 0] + [lindex $to 0]) / 2}]
            set middle_y [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
            set over_macro [over_macro $middle_x $middle_y $macro_boxes]
            # The wire of a single load whose halfway point is over a macro goes round it, and the buffer goes to the
            # point of that wire that lies clear of the macros and furthest from both ends.
            if {$over_macro && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
                set point [route_point_off_macros [$block findNet [get_full_name $net]] $from $to $macro_boxes \
                    [$block getDbUnitsPerMicron]]
                if {$point ne ""} {
                    lassign $point middle_x middle_y
                    set over_macro 0
                }
            }
            if {$over_macro} {
                puts $summary "clock load [get_full_name $load] of $name takes no buffer: its halfway point is over a macro"
                continue
            }
            set kept [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            set driver_kept [$driver_inst isDoNotTouch]
            $driver_inst setDoNotTouch 0
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $load -buffer_name clock_halfway \
                -net_name clock_halfway -location [list [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]]
            $load_inst setDoNotTouch $kept
            $driver_inst setDoNotTouch $driver_kept
            puts $summary "clock load [get_full_name $load] of $name: buffer halfway"
            incr clock_halfway
        }
    }
    puts $summary "$clock_halfway clock loads buffered halfway behind drivers of the largest size"

    # A data load far from its driver whose routed wire leaves it over the limit gets a buffer halfway along. The slew
    # repair alone sized such a pair up, and the larger load read slower still (run 24: 91 to 105 ps over 51 um).
    # A load on a clock net, tree buffers included, takes no such buffer here: the clock repairs above mend it.
    set far_loads 0
    set tree_nets [clock_nets]
    foreach pin [slew_violators $electrical] {
        set load [get_pins -quiet $pin]
        if {![llength $load] || [get_property $load direction] ne "input"
            || [dict exists $tree_nets [get_full_name [get_nets -of_objects $load]]]} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        # A dont_touch load, such as a gated leaf buffer of the clock tree, takes no buffer in front of it.
        set load_inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
        if {[$load_inst isDoNotTouch]} {
            continue
        }
        set from [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
        set to [$load_inst getLocation]
        set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / 1000.0}]
        if {$distance < 25.0} {
            continue
        }
        # Halfway over a macro, the buffer would be legalized into whatever rows lie nearest, often the end of
        # another channel, and the net would only grow.
        set middle_x [expr {([lindex $from 0] + [lindex $to 0]) / 2}]
        set middle_y [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
        if {[over_macro $middle_x $middle_y $macro_boxes]} {
            continue
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $load -buffer_name far_load -net_name far_load \
            -location [list [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]]
        incr far_loads
    }
    puts $summary "$far_loads loads over the slew limit buffered halfway from their drivers"
    if {[dict get $state slew] > 0 || [dict get $state capacitance] > 0} {
        repair_design
    }
    # The slew repair buffers nets on paths with little setup slack to spare, so setup and hold are read again after it.
    set repaired [misses]
    if {[dict get $repaired setup] < $setup_margin} {
        set margin [expr {$signoff_session ? [list -setup_margin $setup_margin] : {}}]
        repair_timing -setup {*}$margin -few_cells -skip_pin_swap -skip_buffer_removal -verbose
    }
    if {[dict get $repaired hold] < 0} {
        repair_timing -hold -hold_margin 5 -few_cells -verbose
    }
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]]
            && [lindex [dict get $places [$inst getName]] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $places [$inst getName]]} {
            incr added
        }
    }
    puts $summary "round $eco_round changed: $added cells added, [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

    # The nets left in a violation are routed again, as after the flow's own detailed routing.
    set ::env(REPORTS_DIR) $reports
    source $::env(FLOW_DIR)/route_repair.tcl
    filler_placement $fillers
    global_connect
    check_placement -verbose

    set parasitics_after [parasitics $platform]
    set state [measure $block]
    report_state after
    set electrical $reports/after_electrical.txt
    puts $summary [format "after round %d (%s): setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, %d clock nets over %.0f ps, %d ports without a buffer" \
        $eco_round $parasitics_after [dict get $state setup] [dict get $state hold] [dict get $state slew] \
        [dict get $state capacitance] [dict get $state clock] $clock_slew_limit [dict get $state ports]]
    if {$parasitics_after ne "extracted"} {
        break
    }
}
close $summary

write_db $::env(ECO_ODB)
