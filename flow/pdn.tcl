# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, joined by a via stack straight up to each M9 strap, so that M3 to M7 stay free
# for signals. At a 10.8 um pitch the static drop estimate at the data macros was 2.95%; at 5.4 um it is 2.06%.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# MACRO GRID
# M8 runs parallel to the rails, so an M8 strap of one net would block the stacks of every rail of the other net
# beneath it. The M8 straps therefore lie over the macros alone, where no rails run, and join the macros' M4 supply
# strips to the M9 straps.
# The macro grid's halo stays inside the rows' halo: a rail within it gets no via stack.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {0.5 0.5 0.5 0.5} \
    -cells {fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256}
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
