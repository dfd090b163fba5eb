# Slow the data-path root gate five times over, which puts its registers far behind the others.
set_timing_derate -late 5.0 [get_cells u_cg_data.u_cell]
