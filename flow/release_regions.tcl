# PORT BUFFERS
# The timing-driven placement repairs the netlist virtually and can leave a port wired straight to the logic.
source $::env(FLOW_DIR)/port_buffers.tcl
set block [ord::get_db_block]
set restored [restore_port_buffers $block]
utl::info FLW 961 "[llength $restored] port buffers restored: [lrange $restored 0 9]"
utl::info FLW 963 "[keep_input_port_buffers $block] input port buffers kept from the later repairs"

# REGIONS
# The corrector and east-band regions hold their registers where their data flow meets during global placement. The
# legalizer keeps every cell outside a group out of a group's region, so kept longer they would push the buffers of
# the east-edge ports, the repair buffers of the fill and victim words and their clock gates west of the log column,
# behind 35 um of wire over the macros (run 23). The registers stay where the global placement put them.
foreach group [$block getGroups] {
    utl::info FLW 962 "region [$group getName] released after global placement"
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SPARE CELLS
if {$::env(SPARE_GROUPS) ne ""} {
    source $::env(FLOW_DIR)/spare_cells.tcl
}
