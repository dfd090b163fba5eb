# OUTLINE
# The 1.4:1 core that 48% utilization gave the frozen netlist at RTL freeze
export CORE_WIDTH            = 341.010
export CORE_HEIGHT           = 243.540
export FLOORPLAN_UTILIZATION = 46.0 50.0
export FLOORPLAN_DIE         = 344.034 245.700

# MACROS
# Tag column, four data columns with their way-mux channels, a check column on each side of the corrector, log column
export MACRO_PLAN = split_checks
export LOG_COLUMN = north

# PLACEMENT
# The logic packs against the data macros' pin edges. At 0.55 the way-mux channel of the second half overflowed in
# global routing where it meets the corridor, so the cells are spread further. At 0.40 the overflow grew again.
export PLACE_DENSITY = 0.45

# SPARE CELLS
export SPARE_GROUPS =

# CLOCK TREE
export CLOCK_PART_SPAN =
export CLOCK_PART_BUFFER  = BUFx4_ASAP7_75t_SL
export CLOCK_GROUP_BUFFER = BUFx6f_ASAP7_75t_SL
