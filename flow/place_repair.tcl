# CONSTANT OUTPUTS
# A tie cell driving a port switches its 5 fF load in 670 ps at the slow corner, against the 90 ps limit, so every tie
# net that reaches a port gets a buffer.
set block [ord::get_db_block]
set tie_nets {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match "TIE*" [[[$pin getInst] getMaster] getName]]} {
            dict set tie_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $tie_nets] {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name] -buffer_name tie_port_buffer -net_name tie_port
}
utl::info FLW 921 "[dict size $tie_nets] constant output nets buffered"

# SETUP REPAIR
# On the legal placement, before the clock tree. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
