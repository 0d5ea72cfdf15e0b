# EATON-HGE specification limits, level hge (flat block)

kind = "block"
kit = "asap7"

# the statement of work estimates 50,000 placed cells; at two lanes, the count
# that one sample per 8 cycles needs, synthesis gives about 109,000
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# static IR analysis takes each SRAM at the specification's power
[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_256x32 = 0.6
macro_mw.fakeram_256x64 = 0.6

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# ---------------------------------------------------------------- ports

# sample input from the adjacent ray marcher, west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# feature output to the MLP engine, east edge
[[timing.port]]
name = ["ftr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AXI4 read master to the distant fabric, north edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register port on the configuration clock, south edge
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan ports in functional mode, held by case analysis or timed on their clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------- goals

# full hit rate, sustained workload: one sample per 8 cycles at two lanes
[[goal]]
figure = "bench_hit_cycles_per_sample"
max = 8.0

# sort-buffer read to first output beat, without misses, worst run
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 16

# outline fixed at RTL freeze: die 276.048 x 140.400 um, 2:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 38757.0
max = 38757.3
