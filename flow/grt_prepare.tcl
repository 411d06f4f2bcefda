# SETUP MARGIN
# The stock repair on the global routes takes the margin of the tree step, so that it keeps the slack won there.
set ::env(SETUP_SLACK_MARGIN) $::env(BACKEND_SETUP_MARGIN)
