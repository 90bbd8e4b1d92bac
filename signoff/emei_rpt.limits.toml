kind = "block"
kit = "asap7"
cells = 104000                 # twice the first estimate of 52,000; the corrected size is about 98,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # M8 and M9 carry the SoC grid
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["tpl_*", "cur_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_kpixel"
max = 1020

[[goal]]
figure = "bench_turnaround_cycles"
max = 1024

# OUTLINE
# Frozen with the RTL: a 1.6:1 die at 46% starting utilization over the core.
[[goal]]
figure = "die_area_um2"
min = 58000
max = 59500
