# NETLIST SESSION
# The kit's LEFs, and a Verilog netlist linked against the slow libraries without a layout.
proc read_kit_lefs {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::corner_library_macros {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_netlist {verilog} {
    source flow/libraries.tcl
    read_corner_libraries SS
    read_kit_lefs
    read_verilog $verilog
    link_design l2_slice
}
