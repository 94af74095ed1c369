# Timing ECO settings

# Setup is repaired with a little margin, since signoff extracts the same
# wires and reads within a picosecond of the flow
set eco_setup_margin 5.0

# Hold margin at FF. A flat run of the slice inside the top reads hold 4 to
# 6 ps worse than the slice alone, and the top's setup sizing after its hold
# passes can take a few picoseconds more.
set eco_hold_margin 10.0

# Slew margin of the routed slice's sizing, in percent of the limit
set eco_slew_margin 10.0
