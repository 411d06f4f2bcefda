# SETUP MARGIN
# The stock repair on the global routes takes the margin of the tree step, so that it keeps the slack won there.
set ::env(SETUP_SLACK_MARGIN) $::env(BACKEND_SETUP_MARGIN)

# HOLD
# The stock repair on the global routes takes setup alone. Hold is repaired afterwards in one session for each mode
# at the fast corner (flow/hold.tcl), timed as sign-off times it. This session loads both corners, where the port
# budgets count from a register chosen for both, and in release 1.4 its hold repair and the tree step's stacked
# buffers on the port paths that sign-off did not need (run r40).
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -setup {*}$args
  }
}
