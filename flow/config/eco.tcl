# Timing ECO settings

# Setup is repaired with a little margin, since signoff extracts the same
# wires and reads within a picosecond of the flow
set eco_setup_margin 5.0

# A flat run of the block inside the top reads hold 4 to 6 ps worse than
# the block alone
set eco_hold_margin 6.0
