# OUTLINE
# At most 90% of the die of l2_slice at 1.4:1, 5973 sites by 853 rows (Release 2.0 in the specification)
export CORE_WIDTH            = 322.542
export CORE_HEIGHT           = 230.310
export FLOORPLAN_UTILIZATION = 52.0 56.0
export FLOORPLAN_DIE         = 325.566 232.470

# MACROS
# The four check macros stand in one column beside the corrector channel, which saves a check column's width
export MACRO_PLAN = stacked_checks
# The log column is split at the corridor, which it would otherwise close at its east end
export LOG_COLUMN = split

# PLACEMENT
export PLACE_DENSITY = 0.45

# SPARE CELLS
# A group every SPARE_PITCH um in both directions over the standard-cell area
export SPARE_GROUPS = 1
export SPARE_PITCH  = 20.0

# CLOCK TREE
# The part buffers of a gated group that spread over more than this are driven in groups of their own. In the first
# layout, four parts in the log channel spread over 105 um read 65 ps at their inputs from one middle buffer.
export CLOCK_PART_SPAN = 40.0
# The tree builder's slew bound in ps. At 50, its nets behind drivers of the largest size ran 120 to 177 um and read up
# to 87.6 ps at the slow corner once routed (run 49), and skew was 82.4 ps; at 40 the tree is built with shorter nets.
export CLOCK_TREE_SLEW = 40
# The ECO stage's clock threshold in ps. On this level the extraction of the final database read clock inputs up to
# 6.7 ps slower than the ECO stage's own extraction of the same wires (54.3 against 61.0 ps at clockgate$_97/CLK in a
# trial at 40 ps), so the stage works to 50 against the limit of 60.
export ECO_CLOCK_SLEW = 50.0
# Halfway buffers behind the largest clock drivers
export ECO_CLOCK_HALFWAY = 1
# Buffers of the gated groups' parts and of groups of parts
export CLOCK_PART_BUFFER  = BUFx4_ASAP7_75t_SL
export CLOCK_GROUP_BUFFER = BUFx6f_ASAP7_75t_SL
