# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above, which has 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_gates {u_cg_req u_cg_data u_cg_epoch u_cg_log u_cg_buf u_cg_macro u_cg_free}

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
