# LIBRARIES
set corner $::env(CHECK_CORNER)
switch $corner {
    slow    { set tag SS }
    typical { set tag TT }
    fast    { set tag FF }
    default { error "corner $corner is none of slow, typical and fast" }
}
set ::env(SIGNOFF_ROLE) $corner
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256}

# Standard cells first: the first library sets the time unit to ps.
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
if {![file exists $::env(CHECK_DEF)]} {
    error "no layout $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# CHECK_SDC_EXTRA names a file read after the committed SDC, for the self-tests' bad inputs.
set mode $::env(CHECK_MODE)
read_sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC_EXTRA)] && $::env(CHECK_SDC_EXTRA) ne ""} {
    read_sdc $::env(CHECK_SDC_EXTRA)
}
set_propagated_clock [all_clocks]

# PARASITICS
# Estimates from placement serve a database that is not routed yet, and must be asked for.
if {$::env(CHECK_PARASITICS) eq "estimated"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set spef $::env(CHECK_SPEF_$corner)
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
}
puts "CORNER $corner MODE $mode PARASITICS $parasitics"
