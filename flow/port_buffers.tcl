# PORT BUFFERS
# Every signal port but the clocks has a buffer between it and the logic. The repairs take buffers out of paths with
# slack to spare, ports included (cl_req_data[96] met an AO32 in run 23, cl_req_data[77] a NAND2 in run 25).
set ::clock_ports {clk ring_clk}

proc bare_ports {block} {
    set bare {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $::clock_ports} {
            continue
        }
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            set logic [expr {![regexp {^BUF} [$master getName]]}]
            if {([$port getIoType] eq "INPUT" && [$pin isInputSignal] && $logic)
                || ([$port getIoType] eq "OUTPUT" && [$pin isOutputSignal] && $logic
                    && ![string match "TIE*" [$master getName]])} {
                lappend bare $port
                break
            }
        }
    }
    return $bare
}

# Each new buffer stands by its port.
proc restore_port_buffers {block} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set restored {}
    foreach port [bare_ports $block] {
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
        if {[$port getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$port getNet] getName]] \
                -location [list $x $y] -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$port getName]] \
                -location [list $x $y] -buffer_name port_buffer -net_name port_net
        }
        lappend restored [$port getName]
    }
    return $restored
}

# Input buffers are kept as they stand, since the setup repair removes them. Output buffers stay free, because the
# slew repair must size them for the wire to the port.
proc keep_input_port_buffers {block} {
    set kept 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"
            || [$port getName] in $::clock_ports} {
            continue
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    return $kept
}
