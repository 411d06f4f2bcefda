# MODES
# The functional constraints serve both speed grades and take the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS, FUNCTIONAL MODE
# The scan ports carry no data in this mode and get half a period of their chain's clock.
[[timing.port]]
name = ["scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]
