include = ["signoff/jawfish_ind.limits.toml", "signoff/jawfish_ind.power.toml", "signoff/jawfish_ind.common.toml"]
name = "jawfish_ind-eco-$eco"
design = "build/eco/$eco/design.json"

[vars]
eco = "trial"
base_def = "build/views/jawfish_ind.def"

[files]
synth = "build/eco/$eco/synth/jawfish_ind.v"
def = "build/eco/$eco/views/jawfish_ind.def"
gds = "build/eco/$eco/views/jawfish_ind.gds"

# METAL-ONLY CHANGE
# Only wires and vias from V1 to M7 may differ from the release. The cells, fill included, stand where they stood,
# the pins, ports and outline are the release's, and the clock tree keeps its cells and sinks as long as no spare
# flop is taken. V7, M8, V8 and M9 carry the supply alone, since no signal is routed above M7.
[frozen]
start = "$base_def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the routed database of the release, with spare and revision cells"
