# PARASITICS OF A DEF
# A layout written as DEF, extracted by flow/extraction.tcl in a session of the open timer. The layout tool's own
# extraction of the same wires gave some nets up to 7 ps less slew at SS than the sign-off reads (runs record 18).
source flow/libraries.tcl
source flow/read_netlist.tcl
read_kit_lefs
read_def $::env(EXTRACT_DEF)
source flow/extraction.tcl
extract_routed
write_spef $::env(EXTRACT_SPEF)
