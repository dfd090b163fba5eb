# PORT BUFFERS
# The timing-driven placement repairs the netlist virtually and can leave an input port wired straight to a gate
# (cl_req_data[96] met an AO32 in run 23). Every signal input but the clocks, and every output, gets its buffer back.
set block [ord::get_db_block]
set clock_ports {clk ring_clk}
set restored {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        set is_buffer [regexp {^BUF} [$master getName]]
        if {[$port getIoType] eq "INPUT" && [$pin isInputSignal] && !$is_buffer} {
            set bare 1
        }
        if {[$port getIoType] eq "OUTPUT" && [$pin isOutputSignal] && !$is_buffer
            && ![string match "TIE*" [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    if {[$port getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$port getName]] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
    }
    lappend restored [$port getName]
}
utl::info FLW 961 "[llength $restored] port buffers restored: [lrange $restored 0 9]"

# REGIONS
# The corrector and east-band regions hold their registers where their data flow meets during global placement. The
# legalizer keeps every cell outside a group out of a group's region, so kept longer they would push the buffers of
# the east-edge ports, the repair buffers of the fill and victim words and their clock gates west of the log column,
# behind 35 um of wire over the macros (run 23). The registers stay where the global placement put them.
foreach group [$block getGroups] {
    utl::info FLW 962 "region [$group getName] released after global placement"
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
