# Suir-MMU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "wr*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "deq*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qstat*"
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 4

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35

# Outline at RTL freeze: 588.816 x 453.600 um
[[goal]]
figure = "die_area_um2"
max = 267100

[[goal]]
figure = "bench_uniform_reads_per_cycle"
min = 1.7

[[goal]]
figure = "bench_directed_reads_per_cycle"
min = 2.0

[[goal]]
figure = "bench_directed_writes_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 8

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0
