# LONGEST BOUND
# Shift bounds the tester's core_rst_n into the ring side's core-reset synchronizer by its 2 ns input budget plus
# one core period of the grade; every other bound is one core period.
[timing]
max_delay_ns = 2.941

# MODES
# The constraints serve both speed grades and take the core period from CORE_PERIOD_PS. Capture reads the
# functional constraints and sets test_mode and the resets (specification, Test modes).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "941" }

# PORTS, FUNCTIONAL AND CAPTURE MODES
# The scan ports carry no data in these modes and get half a period of their chain's clock.
[[timing.port]]
name = ["scan_in[19]"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.47]
