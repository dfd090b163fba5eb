# Slow the macro root gate forty times over, which puts the macro clock pins behind it last.
set_timing_derate -late 40.0 [get_cells u_cg_macro.u_cell]
