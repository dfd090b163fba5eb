# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set macros {fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256}
set out $::env(SYNTH_OUT)

# The first library sets the units (ps, fF), so a standard-cell file comes first and the macros, in ns and pF, last.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# CELL CHOICE
# Flops are held to DFFHQNx1 and x2, whose twins SDFHx1 and x2 take their place after the floorplan. DFFHQx4 and the
# falling-edge, asynchronous and x3 flops have no twin of the same drive. ICGx1 (RVT) is the only gate that synthesis
# may add.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx3_* DFFL* DFFASRHQNx1_* SDF* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

set_thread_count 8

# DESIGN
read_rtl -top l2_slice {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The root gates stand in the RTL, one of them always enabled, so keep every instantiated ICG as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/checks.txt

set counts [dict create RVT 0 LVT 0 SLVT 0 macro 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    } elseif {[string match *_ASAP7_75t_R $name]} {
        dict incr counts RVT
    } else {
        dict incr counts macro
    }
}
set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set file [open $out/vt.txt w]
foreach vt {RVT LVT SLVT} {
    puts $file [format "%-5s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts $file [format "%-5s %7d" macro [dict get $counts macro]]
close $file

# NETLIST
write_netlist $out/l2_slice.v
write_hints $out/hints
