# SCAN CAPTURE
# Capture runs the block at its functional clocks with test_mode at 1 and scan_en at 0 (specification, Test modes).
# It differs from the functional mode only in test_mode and in the resets, so it reads the functional constraints,
# whose clocks, budgets, scan ports and crossing bounds it keeps, and then changes those two.
source [file join [file dirname [info script]] func.sdc]

# MODE
# Capture takes both resets from their pins through the test bypass, as shift does.
set_case_analysis 1 [get_ports test_mode]

# RESETS
# The tester holds both resets inactive through every at-speed capture, so that each capture pulse times the paths
# that the function uses. A pattern that pulses a reset captures at the shift period, where shift mode times the
# pins through the same bypass. The bound and the hold exception of the functional constraints on these pins then
# match no path here.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
