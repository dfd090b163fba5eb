# LIBRARIES AND DATABASE
set reports $::env(REPORT_DIR)
define_corners slow fast
source flow/libraries.tcl
foreach {corner tag} {slow SS fast FF} {
    read_corner_libraries $tag $corner
}
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/summary.txt w]

set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fillers} {
        lappend fillers $master
    }
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# PATCH
# The edits come from the patch script; flow/eco_edits.tcl defines the commands they call.
source flow/eco_edits.tcl
source $::env(PATCH_TCL)
puts $summary "patch: [llength $::eco_added] cells added ([llength $::eco_flops] scan flops), $::eco_removed removed"

# PLACEMENT
# Every cell but the new ones is locked, so the legalizer moves only those, from the places that the patch gives.
set new_names {}
foreach inst $::eco_added {
    dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN OF THE NEW FLOPS
# A flop's branch is the clock gate reached from its clock pin through buffers and inverters. The new flops join the
# branch that synthesis gave them, at the leaf net of the nearest register already on it.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc branch_gate {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc distance {a b} {
    set first [$a getBBox]
    set second [$b getBBox]
    expr {abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])}
}

set branch $::env(ECO_CLOCK_GATE)
set branch_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]
        && [branch_gate [[$inst findITerm CLK] getNet]] eq $branch} {
        lappend branch_flops $inst
    }
}
if {![llength $branch_flops]} {
    error "no register on the branch of $branch"
}

proc nearest {inst candidates} {
    set best ""
    foreach candidate $candidates {
        if {$best eq "" || [distance $inst $candidate] < [distance $inst $best]} {
            set best $candidate
        }
    }
    return $best
}

# Chains: each flop's scan input is traced back through buffers to the flop or port before it.
proc scan_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set next_of {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
        dict set next_of [scan_source [[$inst findITerm SI] getNet]] [$inst getName]
    }
}
set chains {}
set chain_of {}
set report [open $::env(START_CHAINS)]
while {[gets $report line] >= 0} {
    if {![regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index domain length first last]} {
        continue
    }
    dict set chains $index [list $domain $length $first $last]
    set name $first
    set walked 1
    while {$name ne $last} {
        dict set chain_of $name $index
        if {![dict exists $next_of $name]} {
            error "chain $index stops at $name"
        }
        set name [dict get $next_of $name]
        incr walked
    }
    dict set chain_of $last $index
    if {$walked != $length} {
        error "chain $index walks $walked flops, the report says $length"
    }
}
close $report

set candidates {}
dict for {name index} $chain_of {
    if {[lindex [dict get $chains $index] 0] eq "clk"} {
        lappend candidates [$block findInst $name]
    }
}
foreach flop $::eco_flops {
    set neighbour [nearest $flop $branch_flops]
    set clock_net [[$neighbour findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    dict set ::eco_touched [$clock_net getName] 1
    puts $summary "[$flop getName]: clock [$clock_net getName] of [$neighbour getName]"

    # The flop goes into a clk chain just ahead of its clock neighbour, so that the shift between the two has no
    # skew, or else ahead of the nearest flop of such a chain.
    if {[dict exists $chain_of [$neighbour getName]]
        && [lindex [dict get $chains [dict get $chain_of [$neighbour getName]]] 0] eq "clk"} {
        set after $neighbour
    } else {
        set after [nearest $flop $candidates]
    }
    set chain [dict get $chain_of [$after getName]]
    set scan_in [[$after findITerm SI] getNet]
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect [[$after findITerm SE] getNet]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [[$flop findITerm QN] getNet]
    foreach iterm {SI SE QN} {
        dict set ::eco_touched [[[$flop findITerm $iterm] getNet] getName] 1
    }
    lassign [dict get $chains $chain] domain length first last
    if {$first eq [$after getName]} {
        set first [$flop getName]
    }
    dict set chains $chain [list $domain [expr {$length + 1}] $first $last]
    dict set chain_of [$flop getName] $chain
    lappend candidates $flop
    puts $summary "[$flop getName]: chain $chain ahead of [$after getName]"
}

set report [open $reports/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
    puts $report "chain $index [join [dict get $chains $index]]"
}
close $report

# LONG NEW CONNECTIONS
# The new cells sit by the registers that they feed, so their inputs can come from far across the die. Slew and
# load are repaired on placement estimates before routing, on the touched nets alone: every other net and every cell
# that was there before is held as it stands.
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
    if {![dict exists $::eco_touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set old_names {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set old_names [$inst getName] 1
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
set before_repair [llength [$block getInsts]]
repair_design
foreach item $held {
    $item setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $old_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![dict exists $old_names [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
        lappend ::eco_added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set ::eco_touched [$net getName] 1
            }
        }
    }
}
puts $summary "repair of the touched nets: [expr {[llength [$block getInsts]] - $before_repair}] buffers"

# ROUTING
# The wires of every touched net are laid again by the incremental global route and the detailed router.
set rerouted 0
dict for {name _} $::eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts $summary "nets routed again: [dict size $::eco_touched] touched, $rerouted with wires removed"
global_route -end_incremental
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set ::env(REPORTS_DIR) $reports
source $::env(FLOW_DIR)/route_repair.tcl
filler_placement $fillers
global_connect
check_placement -verbose
close $summary

write_db $::env(ECO_ODB)
