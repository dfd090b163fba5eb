kind = "block"
kit = "asap7"
cells = 100000                                  # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.5                               # static drop per rail

[routing]
top_layer = "M7"                                # signals M1 to M7
top_supply_layer = "M9"                         # power mesh on M8 and M9

[timing]
max_slew_ns = 0.09                              # data transition; clock paths 60 ps

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25                                # 800 MHz
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0                                # register ring, asynchronous
uncertainty_ns = [0.008, 0.040]

# PORT BUDGETS
[[timing.port]]
name = ["log_*"]
modes = ["func"]
input_ns = [0.0, 0.68]                          # AXI4 log to the memory NoC
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]                           # register ring
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]                           # cluster, miss unit, epoch control
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]                             # scan access through the test wrapper
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACRO POWER FOR THE IR ESTIMATE
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram7_64x256 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x34 = 1.5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_read_beats_per_kcycle"          # read hits, one beat per cycle
min = 1000

[[goal]]
figure = "bench_max_read_latency_cycles"        # acceptance to first beat of a read hit
max = 7

[[goal]]
figure = "bench_max_logged_write_extra_cycles"  # data-array cycles a logged write adds
max = 1

# OUTLINE
# Cost-down derivative: the same macros and function in at most 90% of release 1.1's die (84,529 um2), at the
# same 1.4:1 aspect. The macro row sets the width, so the saving comes from a narrower macro plan.
[[goal]]
figure = "die_area_um2"
max = 76000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
