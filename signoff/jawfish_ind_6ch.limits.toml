kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the six-channel estimate of about 27,000 placed cells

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
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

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

[[timing.port]]
name = ["blk_*"]
modes = ["capture"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ch_*"]
modes = ["capture"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["ring_*"]
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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

# OUTLINE OF THE SIX-CHANNEL DERIVATIVE
# Bounding box of the L: 190.080 x 118.800 um at 1.6:1, the north-east quarter notched. It is the smallest L on
# the die's 0.864 by 0.54 um steps whose core six channels fill to no more than 54% after the scan swap.
[[goal]]
figure = "die_area_um2"
max = 22582
