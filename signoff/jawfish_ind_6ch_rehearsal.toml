include = ["signoff/jawfish_ind_6ch.limits.toml", "signoff/jawfish_ind_6ch.power.toml", "signoff/jawfish_ind.common.toml",
  "signoff/jawfish_ind.modes.toml"]
name = "jawfish_ind_6ch-rehearsal"
design = "designs/jawfish_ind_6ch.json"

[vars]
base_def = "build/6ch/views/jawfish_ind.def"

[files]
synth = "build/6ch/synth/jawfish_ind.v"
def = "build/6ch/eco/rehearsal/views/jawfish_ind.def"
gds = "build/6ch/eco/rehearsal/views/jawfish_ind.gds"

# SPARE KINDS REHEARSAL
# One spare of each kind taken in three clusters and routed with every other net held. Only the frozen, drc and lvs
# checks judge it: its logic is no function of the RTL.
[frozen]
start = "$base_def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "spares of every kind connected on the routed database of the six-channel derivative, with M5 and above held"
