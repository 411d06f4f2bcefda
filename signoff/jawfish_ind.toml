include = ["signoff/jawfish_ind.limits.toml", "signoff/jawfish_ind.power.toml", "signoff/jawfish_ind.common.toml",
  "signoff/jawfish_ind.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/jawfish_ind.v"
def = "build/views/jawfish_ind.def"
gds = "build/views/jawfish_ind.gds"

# TARGETS OF THE 1.0625 GHZ GRADE
# The goals of releases 1.1 to 1.3, with the spare cells counted in the cell area.
[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "cell_area_um2"
max = 5300

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# HAND-OFF VIEWS
# The abstract, the timing views of every mode at both corners and the pin order are committed; make views
# rebuilds them.
[[rebuilt]]
committed = "views/jawfish_ind.lef"
built = "build/views/jawfish_ind.lef"

[[rebuilt]]
committed = "views/jawfish_ind_func_slow.lib"
built = "build/views/jawfish_ind_func_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_func_fast.lib"
built = "build/views/jawfish_ind_func_fast.lib"

[[rebuilt]]
committed = "views/jawfish_ind_shift_slow.lib"
built = "build/views/jawfish_ind_shift_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_shift_fast.lib"
built = "build/views/jawfish_ind_shift_fast.lib"

[[rebuilt]]
committed = "views/jawfish_ind_capture_slow.lib"
built = "build/views/jawfish_ind_capture_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_capture_fast.lib"
built = "build/views/jawfish_ind_capture_fast.lib"

[[rebuilt]]
committed = "views/pin_order.txt"
built = "build/views/pin_order.txt"
