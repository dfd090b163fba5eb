# LIBRARIES
set corner $::env(CHECK_CORNER)
switch $corner {
    slow    { set tag SS }
    typical { set tag TT }
    fast    { set tag FF }
    default { error "corner $corner is none of slow, typical and fast" }
}
source flow/libraries.tcl
read_corner_libraries $tag

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/read_netlist.tcl
read_kit_lefs
if {![file exists $::env(CHECK_DEF)]} {
    error "no layout $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)

# PARASITICS
# Estimates from placement serve a database that is not routed yet, and must be asked for.
if {$::env(CHECK_PARASITICS) eq "estimated"} {
    source $platform/setRC.tcl
    proc load_parasitics {} {
        estimate_parasitics -placement
    }
    set parasitics "estimated from placement"
} else {
    set spef $::env(CHECK_SPEF_$corner)
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    proc load_parasitics {} {
        read_spef $::spef
    }
    set parasitics "extracted ($spef)"
}
load_parasitics

# CONSTRAINTS
# The SDC takes its port delays from the registers' mean clock arrival, which needs the wires, the propagated tree
# and ::clock_tree_built, and takes its derates from the corner role. Both are set here as the sign-off sets them.
# CHECK_SDC_EXTRA names a file read after the committed SDC, for the self-tests' bad inputs.
set mode $::env(CHECK_MODE)
foreach {name value} [list SIGNOFF_CORNER $tag SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC_EXTRA)] && $::env(CHECK_SDC_EXTRA) ne ""} {
    read_sdc $::env(CHECK_SDC_EXTRA)
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The timer keeps the wire models it reduced for the mean arrival, which the SDC's later port loads do not reach.
load_parasitics
puts "CORNER $corner MODE $mode PARASITICS $parasitics"

# ANNOTATION
# Every net with a load must have parasitics. Drivers without a load (unused adder carries, unread ports) have none
# in the extraction, and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "cannot read report_parasitic_annotation: [string range $report 0 200]"
}
set bare {}
foreach line [lrange [split [string trim $report] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "report_parasitic_annotation names $name, which is no pin or port"
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
    }
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare [get_full_name $net]
    }
}
puts [format "ANNOTATION %s %s drivers without parasitics %d (%d with a load), partial %d" \
    $corner $mode $unannotated [llength $bare] $partial]
if {[llength $bare] || $partial} {
    foreach net [lrange $bare 0 9] {
        puts "  $net"
    }
    puts "FAIL $corner $mode: [llength $bare] loaded nets without parasitics and $partial partly annotated"
    exit 1
}
