# Top routing settings

# Global routing layer adjustments
# These are lighter than the slice's, which leave too few tracks in the 11 um
# channels beside the slices.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Slew and capacitance margins
# The repair on the first routes' parasitics keeps these margins (percent of
# the limits). Repaired to the limits, 293 pins were over 320 ps at SS once
# routed and extracted (run r18).
set slew_margin 40
set cap_margin 20

# Global and detailed routing passes
set congestion_iterations 30
set detail_route_iterations 64

# Trunk routing window
set trunk_window 0.27
set trunk_window_strip 0.036
set trunk_route_iterations 3

# Trunk pins are kept this far from the M5 strap pairs, moving their cells at
# most this many sites. Most of the trunk's violations against the supply lay
# beside pins closer than 0.27 um to a strap (run r23).
set trunk_strap_clearance 0.2
set trunk_move_sites 40

# Filler cells
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Extraction settings
# The platform gives the cut resistances only as set_layer_rc values in its
# setRC.tcl, which extraction does not read. They are copied from there onto
# the technology's cut layers.
set extraction_rules $platform_dir/rcx_patterns.rules
set cut_resistance_script $platform_dir/setRC.tcl

# Timing ECO
# The hold repair keeps this setup margin at SS because it reads no wire on
# the nets that it makes. Two hold buffers on req5_valid's clock gate path
# turned +3.0 ps into -86.4 ps once routed (run r19).
set eco_hold_setup_margin 25.0

# Slew split buffer
set eco_split_buffer BUFx6f_ASAP7_75t_SL

# Clock pins over this slew at SS get their leaf driver sized up. Two pins
# read 62.5 ps at TT against the 60 ps limit in run r19.
set eco_clock_slew_limit 55.0
set eco_clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Slew buffer placement (um)
set eco_split_halo 1.1
set eco_split_reach 4.0
