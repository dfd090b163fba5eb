# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above, which has 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_gates {u_cg_req u_cg_data u_cg_epoch u_cg_log u_cg_buf u_cg_macro u_cg_free}

# CLOCK GATES
# A gate of drive 1 left up to 85 ps on its output net at the slow corner, against the 60 ps limit, so every gate is
# taken at drive 3 in SLVT, 0.108 um wider and of the same function and pins.
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $strong_gate
        incr gates
    }
}
utl::info FLW 942 "$gates clock gates taken at drive 3"

# GATED LEAF NETS
# The tree builder drives a small gated group straight from its gate, and eight registers of a fill or victim word,
# spread over 40 by 56 um of the east band, read 80 ps at their clock pins at the slow corner. Each group that spans
# more than 12 um is therefore cut in halves across its longer side until every part spans 12 um or less, and each
# part gets a buffer at its middle. The tree builder then balances these buffers with the rest of the tree, and they
# are kept out of the timing repair, which takes buffers out of paths that meet their limits.
proc pin_spread {pins dbu} {
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[$pin getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    return [list [expr {$x1 - $x0 + $y1 - $y0}] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
        [expr {$x1 - $x0 >= $y1 - $y0}] $xs $ys]
}

proc leaf_parts {pins dbu} {
    lassign [pin_spread $pins $dbu] span x y wide xs ys
    if {$span <= 12.0 || [llength $pins] < 2} {
        return [list $pins]
    }
    set keyed {}
    foreach pin $pins px $xs py $ys {
        lappend keyed [list [expr {$wide ? $px : $py}] $pin]
    }
    set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $dbu] [leaf_parts [lrange $sorted $half end] $dbu]]
}

proc part_groups {pins dbu limit} {
    lassign [pin_spread $pins $dbu] span x y wide xs ys
    if {$span <= $limit || [llength $pins] <= 2} {
        return [list $pins]
    }
    set keyed {}
    foreach pin $pins px $xs py $ys {
        lappend keyed [list [expr {$wide ? $px : $py}] $pin]
    }
    set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [part_groups [lrange $sorted 0 [expr {$half - 1}]] $dbu $limit] \
        [part_groups [lrange $sorted $half end] $dbu $limit]]
}

set leaf_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $sinks] < 2 || [lindex [pin_spread $sinks $dbu] 0] <= 12.0} {
        continue
    }
    foreach part [leaf_parts $sinks $dbu] {
        lassign [pin_spread $part $dbu] span x y
        set names [lmap pin $part {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_PART_BUFFER) -load_pins [get_pins $names] -location [list $x $y] \
            -buffer_name gated_leaf -net_name gated_leaf]
        set_dont_touch $buffer
        incr leaf_buffers
    }

    # Where the level bounds their spread, part buffers that lie further apart are driven in groups, halved until
    # each spans no more than the bound or holds two, and each group from a buffer at its middle.
    set parts [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set part_span $::env(CLOCK_PART_SPAN)
    if {$part_span ne "" && [llength $parts] > 2 && [lindex [pin_spread $parts $dbu] 0] > $part_span} {
        foreach group [part_groups $parts $dbu $part_span] {
            if {[llength $group] < 2} {
                continue
            }
            lassign [pin_spread $group $dbu] span x y
            set names [lmap pin $group {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
            set loads [get_cells [lmap pin $group {[$pin getInst] getName}]]
            unset_dont_touch $loads
            set buffer [insert_buffer -buffer_cell $::env(CLOCK_GROUP_BUFFER) -load_pins [get_pins $names] \
                -location [list $x $y] -buffer_name gated_leaf -net_name gated_leaf]
            set_dont_touch $loads
            set_dont_touch $buffer
            incr leaf_buffers
        }
    }

    # The gate then drives the part buffers, from a buffer at their middle when they lie far apart.
    set parts [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    lassign [pin_spread $parts $dbu] span x y
    if {[llength $parts] > 1 && $span > 12.0} {
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_GROUP_BUFFER) -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name gated_leaf -net_name gated_leaf]
        set_dont_touch $buffer
        incr leaf_buffers
    }
}
utl::info FLW 943 "$leaf_buffers buffers drive the parts of gated groups that span over 12 um"

# ROOT BUFFER
set port [$block findBTerm clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {0.5 * ([$pin_box xMin] + [$pin_box xMax]) / $dbu}]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net clk -location [list $port_x 2.0] \
    -buffer_name clk_root -net_name clk_trunk]
set_dont_touch [get_cells [$root getName]]

# TREE
# A trunk of our own to the root gates left the gated branches unbalanced (400 ps of skew), so the tree builder
# balances the whole clock from the root buffer, within a bounded skew.
# The layout tool's own bounds on slew and skew come in TREE_OPTIONS.
# SLVT buffers shorten the insertion delay, and with it the skew that the derates make of it.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr root_only {*}$::env(TREE_OPTIONS)

# TRUNK LAYERS
# The nets from the root buffer to the root gates are held to M6 and M7.
set trunk_nets {}
set pending [list [[$root findITerm Y] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend trunk_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
source $::env(NET_LAYERS_TCL)
hold_net_layers M6-M7 $trunk_nets
utl::info FLW 941 "clk trunk: [llength $trunk_nets] nets from the root buffer to the root gates on M6 and M7"
