# NETLIST DUMP
# One line a port, instance and connection, in the database's own names, for the patch script. DUMP_ODB names a
# database; otherwise DUMP_VERILOG is linked against the slow libraries.
if {[info exists ::env(DUMP_ODB)] && $::env(DUMP_ODB) ne ""} {
    read_db $::env(DUMP_ODB)
} else {
    source flow/read_netlist.tcl
    read_netlist $::env(DUMP_VERILOG)
}
set block [ord::get_db_block]

set out [open $::env(DUMP_OUT) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set x 0
    set y 0
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]\t$x\t$y"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
        continue
    }
    set location [$inst getLocation]
    puts $out "inst\t[$inst getName]\t[$master getName]\t[lindex $location 0]\t[lindex $location 1]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "pin\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    }
}
close $out
