# OUTLINE
# The 1.4:1 core that 48% utilization gave the frozen netlist at RTL freeze
export CORE_WIDTH            = 341.010
export CORE_HEIGHT           = 243.540
export FLOORPLAN_UTILIZATION = 46.0 50.0
export FLOORPLAN_DIE         = 344.034 245.700

# MACROS
# Tag column, four data columns with their way-mux channels, a check column on each side of the corrector, log column
export MACRO_PLAN = split_checks
# The log column is split at the corridor, as the derivative's is. Flush with the north edge it closed the corridor's
# east end, and the buses to the east band crossed the upper data macro of way 2, half 1, on M6 (403 overflowed
# edges, and data pins over 90 ps after the ECO stage; runs records 23 and 25).
export LOG_COLUMN = split

# PLACEMENT
# The logic packs against the data macros' pin edges. At 0.55 the way-mux channel of the second half overflowed in
# global routing where it meets the corridor, so the cells are spread further. At 0.40 the overflow grew again.
export PLACE_DENSITY = 0.45

# SPARE CELLS
export SPARE_GROUPS =

# CLOCK TREE
# The part buffers of a gated group that spread over more than this are driven in groups of their own. Without it,
# 11 part buffers read up to 67.6 ps at their inputs after the ECO stage (run 60a).
export CLOCK_PART_SPAN = 40.0
export CLOCK_PART_BUFFER  = BUFx4_ASAP7_75t_SL
export CLOCK_GROUP_BUFFER = BUFx6f_ASAP7_75t_SL
# Halfway buffers behind the largest clock drivers: two clock-gate inputs behind BUFx16f tree drivers read 63.4 and
# 62.9 ps without them (run 60b), and the skew at SS stayed at 76.1 ps with them (run 60d).
export ECO_CLOCK_HALFWAY = 1
