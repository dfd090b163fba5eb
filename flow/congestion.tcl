# CONGESTION ESTIMATE
# A global route of the placed design on the signal layers, which may end with overflow.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(PLACED_ODB)
source $platform/setRC.tcl
source $platform/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
