# NETLIST PATCH
# Release 1.2's synthesized netlist: release 1.1's synthesized netlist with the same functional patch that the ECO
# lays into the routed database. The patch script's edits for this netlist (PATCH_TCL) are made against its own
# names. Its flops are plain, as synthesis maps them, and the new ones hang on the clock gate's output, as the
# patched RTL clocks them.
source flow/read_netlist.tcl
read_netlist $::env(NETLIST_VERILOG)
set block [ord::get_db_block]

source flow/eco_edits.tcl
set ::eco_flop_master $::env(ECO_FLOP_MASTER)
source $::env(PATCH_TCL)

set gate [$block findInst $::env(ECO_CLOCK_GATE)]
if {$gate eq "NULL"} {
    error "no clock gate $::env(ECO_CLOCK_GATE)"
}
set clock [[$gate findITerm GCLK] getNet]
if {$clock eq "NULL"} {
    error "$::env(ECO_CLOCK_GATE) drives no net"
}
foreach flop $::eco_flops {
    [$flop findITerm CLK] connect $clock
}
foreach inst $::eco_added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
        }
    }
}
puts "netlist patch: [llength $::eco_added] cells added ([llength $::eco_flops] flops on [$clock getName]),\
    $::eco_removed removed"
write_verilog $::env(NETLIST_OUT)
