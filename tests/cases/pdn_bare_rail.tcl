read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_def tests/cases/pdn_bare_rail.def

# The flow sources the supply script from inside a procedure, so its variables are local there too.
proc supply_hook {} {
    source flow/pdn_spread.tcl
}
supply_hook
