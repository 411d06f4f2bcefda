kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimate of about 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.5

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Scan capture runs at the functional clocks, so that the chip's at-speed test times every path as the function does.
# The capture entries are optional only so that a build without the mode still reads these limits.
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]
optional = true

[[timing.clock]]
name = "ring_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.028]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["blk_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# PORTS, CAPTURE MODE
# The functional budgets, since the chip's at-speed test drives and samples these ports at the functional clock.
[[timing.port]]
name = ["adc_*"]
modes = ["capture"]
input_ns = [0.0, 0.425]
optional = true

[[timing.port]]
name = ["blk_*"]
modes = ["capture"]
output_ns = [0.0, 0.375]
optional = true

[[timing.port]]
name = ["ch_*"]
modes = ["capture"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
optional = true

[[timing.port]]
name = ["ring_*"]
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
optional = true

# BENCH FIGURES
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
min = 20
max = 20

[[goal]]
figure = "bench_alignment_error_samples"
max = 1.0

# OUTLINE, FROZEN WITH THE RTL
# Bounding box of the L: 209.952 x 131.220 um at 1.6:1, the north-east quarter notched.
[[goal]]
figure = "die_area_um2"
max = 27550
