# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(REPORT_DIR)
define_corners slow fast
source flow/libraries.tcl
foreach {corner tag} {slow SS fast FF} {
    read_corner_libraries $tag $corner
}
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/extraction.tcl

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
    read_spef $spef
    return "extracted"
}
set parasitics_before [parasitics $platform]

# Slacks in ps.
proc misses {} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    dict create setup $setup hold $hold slew $slew capacitance $capacitance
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

set before [misses]
report_state before
set summary [open $reports/summary.txt w]
puts $summary [format "before (%s): setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $parasitics_before \
    [dict get $before setup] [dict get $before hold] [dict get $before slew] [dict get $before capacitance]]

set clean [expr {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 && [dict get $before slew] == 0
    && [dict get $before capacitance] == 0}]
set extracted [expr {$parasitics_before eq "extracted"}]

# REPAIR
# Only new and resized cells may move. The wires of every net whose pins changed or moved are removed, so that the
# router lays them again in the incremental pass.
if {!$extracted} {
    puts $summary "not repaired: the router's violations stop the extraction, so the routed database is taken as it stands"
} elseif {!$clean} {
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
    if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
        repair_design
    }
    # The slew repair buffers nets on paths with little setup slack to spare, so setup and hold are read again after it.
    set repaired [misses]
    if {[dict get $repaired setup] < 0} {
        repair_timing -setup -few_cells -skip_pin_swap -verbose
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
    puts $summary "changed: $added cells added, [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

    # The nets left in a violation are routed again, as after the flow's own detailed routing.
    set ::env(REPORTS_DIR) $reports
    source $::env(FLOW_DIR)/route_repair.tcl
    filler_placement $fillers
    global_connect
    check_placement -verbose

    set parasitics_after [parasitics $platform]
    set after [misses]
    report_state after
    puts $summary [format "after (%s): setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $parasitics_after \
        [dict get $after setup] [dict get $after hold] [dict get $after slew] [dict get $after capacitance]]
} else {
    puts $summary "no miss: the routed database is taken as it stands"
}
close $summary

write_db $::env(ECO_ODB)
