# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps 3 um wide carry the current north and south, with the 1 um spacing that the deck asks between wide M9
# shapes. The stacks from the rails are two cuts wide with minimum-width metal between, so that M3 to M7 keep their
# tracks beside them. The M8 straps that spread the current east and west are drawn after the grid generator
# (pdn_spread.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114 -min_width_layers {M3 M4 M5 M6 M7 M8}

# MACRO GRID
# The macros' supply strips run east and west on M4, VSS and VDD alternating every 0.384 um. Each strip is joined to
# every M9 strap of its net that crosses it by a stack two cuts wide, which leaves most M6 tracks over the macro to the
# east-west buses. The M8 straps over a macro lie in the gaps between the strips, one net in each gap: a strap over a
# strip would stop the stacks of that strip.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {0.5 0.5 0.5 0.5} \
    -cells {fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256}
add_pdn_stripe -grid macros -layer M8 -width 0.19 -spacing 0.194 -pitch 0.768 -offset 0.24 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114 -min_width_layers {M5 M6 M7 M8}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
