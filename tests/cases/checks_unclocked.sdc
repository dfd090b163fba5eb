# The functional constraints with the free-running clock gate disabled, so that the registers behind it are unclocked
source constraints/func.sdc
set_disable_timing [get_cells u_cg_free.u_cell]
