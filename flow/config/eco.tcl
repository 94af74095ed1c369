# Timing ECO settings

# Repair margins
set eco_setup_margin 5.0

# The hold margin at FF covers the hold that the slice loses when timed flat
# in the top, and the top's later setup sizing.
set eco_hold_margin 10.0

# Slew margin (percent)
set eco_slew_margin 10.0
