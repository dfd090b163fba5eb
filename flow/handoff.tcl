# ONE CORNER
# With several corners loaded, every view gets the slow corner's clock-to-output, so each session loads one.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FINAL_ODB)

# CONSTRAINTS
# The corner's role picks the grade's derates, so the slow view is the aged one. The SDC has no driving cells, since
# the view would otherwise count the clock port's driver into every arc.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/l2_slice_$corner.spef

# VIEWS
write_timing_model -library_name l2_slice_$corner $out/l2_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/l2_slice.lef
}
report_worst_slack -max
report_worst_slack -min
