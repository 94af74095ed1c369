# Top routing settings

# Global routing capacity held back on each signal layer for pin access and
# the detailed router's detours. The slice's heavier M2 to M4 settings leave
# too few tracks in the 11 um channels, which carry every wire that has to
# pass a slice: the global router sees no open M7 track over a slice between
# the reserved tracks and the supply landings.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# The first full pass goes to GDS with what global and detailed routing
# leave: global routing stops after this many congestion iterations, and
# detailed routing after this many passes
set congestion_iterations 2
set detail_route_iterations 3

# Filler cells once routing is done, in each Vt, as in the slice
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Extraction rules and cut resistances for the timing report of the routed
# top. The platform gives the cut resistances only as set_layer_rc values in
# its setRC.tcl, which extraction does not read, so they are copied from there
# onto the technology's cut layers.
set extraction_rules $platform_dir/rcx_patterns.rules
set cut_resistance_script $platform_dir/setRC.tcl
