# Manufacturability rules

# Endpoints allowed unconstrained
# At the top the slices' scan outputs are tied low until their chains are
# stitched.
if {$design eq "swz_slice"} {
    set unconstrained_allowed {}
} else {
    set unconstrained_allowed {
        {^scan_out\[([0-9]|[12][0-9]|3[01])\]$}
    }
}

# Layers by level
if {$design eq "swz_slice"} {
    set routing_layers {M1 M6}
    set reserved_layer M6
    set reserved_every 4
    set clock_layers {M5 M6}
} else {
    set routing_layers {M1 M7}
    set reserved_layer M7
    set reserved_every 3
    set clock_layers {M6 M7}
}

# Lowest routing layers
set signal_bottom_layer M2
set clock_bottom_layer M4

# Reserved track phase
set reserved_phase 0

# Cell padding
set padding_min_pins 5
set padding_sites 1

# Clock trunk rule
# The trunk keeps minimum width with double spacing, because a wider M6 wire
# would need 72 nm to the reserved tracks.
set clock_rule clock_trunk
set clock_rule_spacing {M5 0.048 M6 0.064 M7 0.064}

# Rails stop inside the macro row cut so that they still reach the end caps
# of the cut rows.
set macro_halo_pdn 0.270
