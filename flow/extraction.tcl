# ROUTED PARASITICS
# The platform's rules hold one model, which the three corners share. The cuts get the kit's resistances, as in the
# sign-off's extraction; the technology LEF gives them none.
proc extract_routed {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
