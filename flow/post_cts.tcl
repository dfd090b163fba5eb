# PORT BUDGETS AFTER THE TREE
# The SDC places the port delays at the registers' mean clock arrival once the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_clock_skew.txt
report_worst_slack -max > $::env(REPORTS_DIR)/4_before_repair.txt
report_worst_slack -min >> $::env(REPORTS_DIR)/4_before_repair.txt

# TIMING REPAIR
# Setup and hold at both corners. Hold keeps its margin, so that the fakeram inputs, which need 50 ps of hold, are
# padded once here rather than again after routing.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS_DIR)/4_after_repair.txt
report_worst_slack -min >> $::env(REPORTS_DIR)/4_after_repair.txt
report_tns >> $::env(REPORTS_DIR)/4_after_repair.txt
