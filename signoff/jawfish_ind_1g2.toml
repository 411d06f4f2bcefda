include = ["signoff/jawfish_ind_1g2.limits.toml", "signoff/jawfish_ind.power.toml", "signoff/jawfish_ind.common.toml",
  "signoff/jawfish_ind_1g2.modes.toml"]
design = "designs/jawfish_ind_1g2.json"

[files]
synth = "build/1g2/synth/jawfish_ind.v"
def = "build/1g2/views/jawfish_ind.def"
gds = "build/1g2/views/jawfish_ind.gds"

# TARGETS OF THE 1.2 GHZ GRADE
# Power is held to the 1.0625 GHz grade's energy a sample (40 mW at 4.25 GS/s, 9.41 pJ) at 4.8 GS/s.
[[goal]]
figure = "power_mw"
max = 45.2

[[goal]]
figure = "cell_area_um2"
max = 5500

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# HAND-OFF VIEWS
# The grade shares the abstract and the pin order of the 1.0625 GHz grade, and its own timing views of every mode
# at both corners are committed; make views LEVEL=jawfish_ind_1g2 rebuilds them.
[[rebuilt]]
committed = "views/jawfish_ind.lef"
built = "build/1g2/views/jawfish_ind.lef"

[[rebuilt]]
committed = "views/jawfish_ind_1g2_func_slow.lib"
built = "build/1g2/views/jawfish_ind_1g2_func_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_1g2_func_fast.lib"
built = "build/1g2/views/jawfish_ind_1g2_func_fast.lib"

[[rebuilt]]
committed = "views/jawfish_ind_1g2_shift_slow.lib"
built = "build/1g2/views/jawfish_ind_1g2_shift_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_1g2_shift_fast.lib"
built = "build/1g2/views/jawfish_ind_1g2_shift_fast.lib"

[[rebuilt]]
committed = "views/jawfish_ind_1g2_capture_slow.lib"
built = "build/1g2/views/jawfish_ind_1g2_capture_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_1g2_capture_fast.lib"
built = "build/1g2/views/jawfish_ind_1g2_capture_fast.lib"

[[rebuilt]]
committed = "views/pin_order.txt"
built = "build/1g2/views/pin_order.txt"
