source flow/vt_session.tcl

# ROUNDS
set rounds $::env(VT_ROUNDS)
set single_passes $::env(VT_SINGLE_PASSES)
set upswap_paths $::env(VT_UPSWAP_PATHS)

set start [scene_state]
set summary [open $reports/summary.txt w]
puts $summary "start (setup/hold ps): [state_line $start]"
puts $summary "candidates: [dict size $candidates], and $constant with constant outputs left out"

# Worst slew in ps on every signal net with a load, to compare the end with
proc net_slews {} {
    set slews {}
    foreach net [get_nets *] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > 0.0} {
            lappend slews $net $worst
        }
    }
    return $slews
}
set start_slews {}
foreach {net slew} [net_slews] {
    dict set start_slews [get_full_name $net] $slew
}

# LEAF BUFFERS
# The part buffers of the gated groups (gated_leaf, BUFx4 or BUFx6f in SLVT, each driving a few registers) carry about
# half of the tree's leakage, and one in LVT leaks about a sixth as much. Built in LVT throughout, they spread the
# registers' latencies to 98.8 ps at SS on the derivative (runs record 24), since the slower buffers sit on some
# branches and not on others. Here a part buffer goes to LVT only where its registers then still reach their clock's
# latest sink at least the guard earlier, so that the latest arrival never grows and the earliest can only rise. Its
# net stays within the clock slew bound, and its registers' outputs keep the setup margin and their inputs the hold
# margin, or their start where that was less. Arrivals are the late ones of the slowest scene.
set leaf_guard $::env(VT_LEAF_GUARD)
set clock_slew_limit $::env(VT_CLOCK_SLEW)
set leaves {}
set sink_clock {}
foreach clock [all_clocks] {
    set latest -1e30
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ni {INF -INF} && $arrival > $latest} {
            set latest $arrival
        }
        dict set sink_clock [get_full_name $pin] [get_property $clock full_name]
    }
    dict set clock_latest [get_property $clock full_name] $latest
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match gated_leaf* [$inst getName]] || $master ni {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}} {
        continue
    }
    set output [get_pins [$inst getName]/Y]
    set clock_pins [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set registers {}
    foreach pin $clock_pins {
        if {![dict exists $sink_clock [get_full_name $pin]]} {
            set registers {}
            break
        }
        lappend registers [get_cells -of_objects $pin]
    }
    if {![llength $registers]} {
        continue
    }
    set data_outputs [get_pins -quiet -of_objects $registers -filter "direction == output"]
    set data_inputs {}
    foreach pin [get_pins -quiet -of_objects $registers -filter "direction == input"] {
        if {$pin ni $clock_pins} {
            lappend data_inputs $pin
        }
    }
    dict set leaves [$inst getName] [list $inst $clock_pins $data_outputs $data_inputs]
}

# Latest clock arrival, worst setup at the registers' outputs and worst hold at their inputs, in ps, and the worst
# slew on the part buffer's net. A group driver's entry carries a fifth list, the pins whose slew it answers for.
proc leaf_state {name {set leaves}} {
    upvar #0 $set entries
    lassign [dict get $entries $name] inst clock_pins data_outputs data_inputs slew_pins
    if {![llength $slew_pins]} {
        set slew_pins $clock_pins
    }
    set arrival -1e30
    set slew 0.0
    foreach pin $clock_pins {
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    foreach pin $slew_pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set setup 1e30
    foreach pin $data_outputs {
        set slack [get_property $pin slack_max]
        if {$slack ni {"" INF}} {
            set setup [expr {min($setup, $slack)}]
        }
    }
    set hold 1e30
    foreach pin $data_inputs {
        set slack [get_property $pin slack_min]
        if {$slack ni {"" INF}} {
            set hold [expr {min($hold, $slack)}]
        }
    }
    list $arrival $setup $hold $slew
}

proc leaf_swap {name vt {set leaves}} {
    upvar #0 $set entries
    set inst [lindex [dict get $entries $name] 0]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [with_vt [[$inst getMaster] getName] $vt]
    $inst setDoNotTouch $kept
}

proc leaf_fits {name start {set leaves}} {
    upvar #0 $set entries
    lassign [leaf_state $name $set] arrival setup hold slew
    lassign $start - setup_start hold_start
    set clock [dict get $::sink_clock [get_full_name [lindex [dict get $entries $name] 1 0]]]
    expr {$arrival <= [dict get $::clock_latest $clock] - $::leaf_guard && $slew <= $::clock_slew_limit
        && $setup >= min($::setup_margin, $setup_start) && $hold >= min($::hold_margin, $hold_start)}
}

# Takes the entries of one set to LVT where they fit, and back one pass at a time where they then miss
proc leaves_to_lvt {set label} {
    upvar #0 $set entries
    set start {}
    set batch {}
    dict for {name entry} $entries {
        dict set start $name [leaf_state $name $set]
        set clock [dict get $::sink_clock [get_full_name [lindex $entry 1 0]]]
        if {[lindex [dict get $start $name] 0] <= [dict get $::clock_latest $clock] - $::leaf_guard} {
            lappend batch $name
        }
    }
    foreach name $batch {
        leaf_swap $name L $set
    }
    set taken_back 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set misses {}
        foreach name $batch {
            if {![leaf_fits $name [dict get $start $name] $set]} {
                lappend misses $name
            }
        }
        if {![llength $misses]} {
            break
        }
        foreach name $misses {
            leaf_swap $name SL $set
        }
        set batch [lmap name $batch {expr {$name in $misses ? [continue] : $name}}]
        incr taken_back [llength $misses]
    }
    puts $::summary [format "%s: %d of %d taken to LVT, %d taken back; %s" $label [llength $batch] [dict size $entries] \
        $taken_back [state_line [scene_state]]]
    flush $::summary
}
leaves_to_lvt leaves "leaf buffers"

# GROUP DRIVERS
# Where a gated group's parts are spread, the tree drives them in groups of their own, each from a BUFx6f or BUFx4 in
# SLVT that drives only part buffers. On a level with many such groups these drivers leak as much as the part buffers
# that stayed in SLVT (runs record 26), so where the level asks for it they go to LVT under the same rules, over all
# the registers of their part buffers, after the part buffers. The slew they answer for is that of their own net and
# of their part buffers' nets.
if {[info exists ::env(VT_GROUP_DRIVERS)] && $::env(VT_GROUP_DRIVERS) eq "1"} {
    set part_of {}
    dict for {name leaf} $leaves {
        dict set part_of [get_full_name [get_pins $name/A]] $name
    }
    set drivers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match gated_leaf* [$inst getName]] || $master ni {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
                || [dict exists $leaves [$inst getName]]} {
            continue
        }
        set output [get_pins [$inst getName]/Y]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set parts {}
        foreach pin $loads {
            if {![dict exists $part_of [get_full_name $pin]]} {
                set parts {}
                break
            }
            lappend parts [dict get $part_of [get_full_name $pin]]
        }
        if {![llength $parts]} {
            continue
        }
        set entry [list $inst {} {} {} $loads]
        foreach part $parts {
            lassign [dict get $leaves $part] - clock_pins data_outputs data_inputs
            foreach index {1 2 3 4} list [list $clock_pins $data_outputs $data_inputs $clock_pins] {
                lset entry $index [concat [lindex $entry $index] $list]
            }
        }
        dict set drivers [$inst getName] $entry
    }
    leaves_to_lvt drivers "group drivers"
}

# RECOVERY ROUNDS
# Each round takes every candidate whose worst path has at least its threshold to the next slower implant, retimes,
# and takes back the cells of the round whose path fell below the margin or whose nets went over the slew limit,
# until none is left. A cell taken back can come again in a later round, at a lower threshold.
set swapped {}
foreach threshold $rounds {
    set batch {}
    dict for {name inst} $candidates {
        if {[slower [vt_of [[$inst getMaster] getName]]] ne "" && [cell_slack $name] >= $threshold} {
            lappend batch $name
        }
    }
    foreach name $batch {
        swap $name [slower [vt_of [master_of $name]]]
    }
    set taken_back 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set misses {}
        foreach name $batch {
            if {[cell_slack $name] < $setup_margin || [cell_slew $name] > $slew_limit} {
                lappend misses $name
            }
        }
        if {![llength $misses]} {
            break
        }
        foreach name $misses {
            swap $name [faster [vt_of [master_of $name]]]
        }
        set kept {}
        foreach name $batch {
            if {$name ni $misses} {
                lappend kept $name
            }
        }
        set batch $kept
        incr taken_back [llength $misses]
    }
    foreach name $batch {
        dict set swapped $name 1
    }
    set state [scene_state]
    puts $summary [format "round %g ps: %d cells swapped, %d taken back; %s" $threshold \
        [expr {[llength $batch]}] $taken_back [state_line $state]]
    flush $summary
}

# ONE BY ONE
# Below the last round, most cells that a round takes share their paths with others of the round, and nearly all come
# back. The rest are therefore taken one at a time, most slack first, each kept only where its own worst path keeps
# the margin and its nets the slew limit. Each pass takes a cell one implant further.
for {set pass 1} {$pass <= $single_passes} {incr pass} {
    set order {}
    dict for {name inst} $candidates {
        if {[slower [vt_of [master_of $name]]] ne ""} {
            set slack [cell_slack $name]
            if {$slack >= $setup_margin} {
                lappend order [list $name $slack]
            }
        }
    }
    set kept 0
    foreach entry [lsort -real -decreasing -index 1 $order] {
        set name [lindex $entry 0]
        set vt [vt_of [master_of $name]]
        swap $name [slower $vt]
        if {[cell_slack $name] < $setup_margin || [cell_slew $name] > $slew_limit} {
            swap $name $vt
        } else {
            dict set swapped $name 1
            incr kept
        }
    }
    puts $summary [format "one by one, pass %d: %d of %d cells swapped; %s" $pass $kept [llength $order] \
        [state_line [scene_state]]]
    flush $summary
}

# LAST LOOK
# A swap also changes the load on its drivers. Every swapped cell whose path has since fallen below the margin goes
# back one implant.
set misses {}
foreach name [dict keys $swapped] {
    if {[master_of $name] ne [dict get $start_masters $name]
        && ([cell_slack $name] < $setup_margin || [cell_slew $name] > $slew_limit)} {
        lappend misses $name
    }
}
foreach name $misses {
    swap $name [faster [vt_of [master_of $name]]]
}
puts $summary "last look: [llength $misses] cells taken back"

# SLOWER EDGES NEARBY
# A cell of another implant also loads its driver otherwise and hands its loads another edge, so a net that no swap
# drives can go over the limit too (run 36: rebuffer76732/A read 90.1 ps at the sign-off). On every net now over the
# slew limit that was within it at the start, the swapped cells among its driver, its loads and the drivers of its
# driver go back one implant, until no such net is left.
proc swapped_cell {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::candidates $name] && [master_of $name] ne [dict get $::start_masters $name]} {
        return $name
    }
    return ""
}

for {set pass 1} {$pass <= 5} {incr pass} {
    set back {}
    foreach {net slew} [net_slews] {
        set name [get_full_name $net]
        if {$slew <= $slew_limit || ([dict exists $start_slews $name] && $slew <= [dict get $start_slews $name])} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set cell [swapped_cell $pin]
            if {$cell ne "" && $cell ni $back} {
                lappend back $cell
            }
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                    set cell [swapped_cell $driver]
                    if {$cell ne "" && $cell ni $back} {
                        lappend back $cell
                    }
                }
            }
        }
    }
    if {![llength $back]} {
        break
    }
    foreach name $back {
        swap $name [faster [vt_of [master_of $name]]]
    }
    puts $summary "slower edges nearby, pass $pass: [llength $back] cells taken back"
}

# WORST PATHS
# Where a data cell of R or L lies on one of the worst setup paths at SS, the SL variant is tried, and kept where it
# raises that path's slack without lowering the worst hold of any scene.
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::candidates $cell] && $cell ni $cells} {
            lappend cells $cell
        }
    }
    return $cells
}

set upswapped 0
foreach path [find_timing_paths -path_delay max -group_path_count $upswap_paths -slack_max $setup_margin -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach name [path_cells $path] {
        set vt [vt_of [master_of $name]]
        if {$vt eq "SL" || [cell_slack $name] >= $setup_margin} {
            continue
        }
        set before [scene_state]
        set slack [expr {1e12 * [sta::worst_slack_cmd max]}]
        set path_slack [cell_slack $name]
        swap $name SL
        set after [scene_state]
        set kept [expr {[cell_slack $name] > $path_slack + 0.5}]
        foreach scene $scenes {
            if {[lindex [dict get $after $scene] 1] < [lindex [dict get $before $scene] 1]
                || [lindex [dict get $after $scene] 0] < [lindex [dict get $before $scene] 0]} {
                set kept 0
            }
        }
        if {[dict get $after slew] > [dict get $before slew]} {
            set kept 0
        }
        if {$kept} {
            dict set swapped $name 1
            incr upswapped
            puts $summary [format "to SL on the path to %s: %s (%s, was %s), path slack %.1f to %.1f ps" $endpoint $name \
                [master_of $name] $vt $path_slack [cell_slack $name]]
        } else {
            swap $name $vt
        }
    }
}

# RESULT
# A cell swapped down and up again counts as unchanged.
set changes [open $reports/swaps.txt w]
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set old [dict get $start_masters $name]
    if {$old ne $master} {
        puts $changes "$name $old $master"
        dict incr counts "[vt_of $old] to [vt_of $master]"
    }
}
close $changes
set end [scene_state]
puts $summary "end (setup/hold ps): [state_line $end]"
puts $summary "swaps: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]"
# The swapped cells' input loads move hold by fractions of a ps either way, so hold fails only below its margin.
foreach scene $scenes {
    lassign [dict get $start $scene] setup_start hold_start
    lassign [dict get $end $scene] setup_end hold_end
    if {$setup_end < min($setup_start, $setup_margin) || $hold_end < min($hold_start, $hold_margin)} {
        puts $summary "FAIL $scene: setup $setup_start to $setup_end ps, hold $hold_start to $hold_end ps"
    }
}
if {[dict get $end slew] > [dict get $start slew] || [dict get $end capacitance] > [dict get $start capacitance]} {
    puts $summary "FAIL electrical: [state_line $end]"
}
close $summary
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/hold_ends.txt

write_db $::env(ECO_ODB)
