include = ["signoff/jawfish_ind_6ch.limits.toml", "signoff/jawfish_ind_6ch.power.toml", "signoff/jawfish_ind.common.toml",
  "signoff/jawfish_ind.modes.toml"]
design = "designs/jawfish_ind_6ch.json"

[files]
synth = "build/6ch/synth/jawfish_ind.v"
def = "build/6ch/views/jawfish_ind.def"
gds = "build/6ch/views/jawfish_ind.gds"

# TARGETS OF THE SIX-CHANNEL DERIVATIVE
# Power is the 1.0625 GHz grade's energy a sample less two channels; the cell area includes the spare cells.
[[goal]]
figure = "power_mw"
max = 32.0

[[goal]]
figure = "cell_area_um2"
max = 4600

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# HAND-OFF VIEWS
# The derivative's own abstract, pin order and timing views of every mode at both corners are committed; make views
# LEVEL=jawfish_ind_6ch rebuilds them.
[[rebuilt]]
committed = "views/jawfish_ind_6ch.lef"
built = "build/6ch/views/jawfish_ind.lef"

[[rebuilt]]
committed = "views/jawfish_ind_6ch_func_slow.lib"
built = "build/6ch/views/jawfish_ind_6ch_func_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_6ch_func_fast.lib"
built = "build/6ch/views/jawfish_ind_6ch_func_fast.lib"

[[rebuilt]]
committed = "views/jawfish_ind_6ch_shift_slow.lib"
built = "build/6ch/views/jawfish_ind_6ch_shift_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_6ch_shift_fast.lib"
built = "build/6ch/views/jawfish_ind_6ch_shift_fast.lib"

[[rebuilt]]
committed = "views/jawfish_ind_6ch_capture_slow.lib"
built = "build/6ch/views/jawfish_ind_6ch_capture_slow.lib"

[[rebuilt]]
committed = "views/jawfish_ind_6ch_capture_fast.lib"
built = "build/6ch/views/jawfish_ind_6ch_capture_fast.lib"

[[rebuilt]]
committed = "views/jawfish_ind_6ch_pin_order.txt"
built = "build/6ch/views/pin_order.txt"
