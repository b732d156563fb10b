kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_128x64 = 0.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.786
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.446]
output_ns = [0.0, 0.446]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_sample"
max = 7.0

[[goal]]
figure = "bench_max_format_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_estimate_latency_cycles"
max = 9000

# Outline fixed at RTL freeze: the routed cell, tap and macro areas of the first full pass (26,040.2 um2)
# at 56% utilization and an aspect of 1.5 give a core of 176.094 x 264.330 um (3,261 sites by 979 rows)
# and, with the 1.08 um margin, a die of 178.254 x 266.490 um.
[[goal]]
figure = "die_area_um2"
max = 47504
