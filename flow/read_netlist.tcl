# NETLIST SESSION
# A Verilog netlist linked against the slow libraries and the kit's LEFs, without a layout.
proc read_netlist {verilog} {
    source flow/libraries.tcl
    read_corner_libraries SS
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::corner_library_macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $verilog
    link_design l2_slice
}
