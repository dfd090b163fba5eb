# CONSTANT OUTPUTS
# A tie cell driving a port switches its 5 fF load in 670 ps at the slow corner, against the 90 ps limit, and one tie
# net reaches several ports. Every such port gets a buffer of its own, kept through the later repairs, which would
# otherwise take buffers behind tie cells out again.
set block [ord::get_db_block]
set tie_ports {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match "TIE*" [[[$pin getInst] getMaster] getName]]} {
            lappend tie_ports [$port getName]
        }
    }
}
# Each buffer stands by its port, so that the wire to the pin is short.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name $tie_ports {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] -location [list $x $y] \
        -buffer_name tie_port_buffer -net_name tie_port]
    set_dont_touch $buffer
}
utl::info FLW 921 "[llength $tie_ports] constant outputs buffered"

# SETUP REPAIR
# On the legal placement, before the clock tree. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
