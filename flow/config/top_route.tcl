# Top routing settings

# Global routing capacity held back on each signal layer for pin access and
# the detailed router's detours. The slice's heavier M2 to M4 settings leave
# too few tracks in the 11 um channels beside the slices.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Slew and capacitance margins (percent of the limits) for the repair on
# the first routes' parasitics. Repaired to the limits there, 293 pins were
# over 320 ps at SS once routed and extracted, up to 534 ps (run r18).
set slew_margin 40
set cap_margin 20

# Congestion iterations of global routing (a stage fails on any overflow
# left), and detailed routing passes before it stops with what remains.
# With the reserved M7 tracks set aside while it plans, global routing
# ended without overflow after 8 iterations in 1.6 minutes (run r16).
set congestion_iterations 30
set detail_route_iterations 64

# The clock trunk is routed before the other nets, with M2 to M5 open only
# within a window around each of its pins, as in the slice
set trunk_window 0.27
set trunk_window_strip 0.036
set trunk_route_iterations 3

# Trunk pins are kept this far from the M5 strap pairs, moving their cells
# at most this many sites along the row. In run r23, 94 of the 97 violations
# of the trunk's own routing against the supply lay within 0.6 um of a trunk
# pin closer than 0.27 um to a strap.
set trunk_strap_clearance 0.2
set trunk_move_sites 40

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

# Timing ECO
# The hold repair leaves this setup margin at SS, because it reads no wire on
# the nets that it makes. In run r19 two hold buffers (68 ps at SS once
# routed) went on req5_valid's path to its clock gate, which read +3.0 ps
# before routing and -86.4 ps in signoff.
set eco_hold_setup_margin 25.0

# A net still near its slew limit after sizing gets this buffer halfway
# along its global route. The six pins over 320 ps at SS in run r19 (up to
# 503 ps) were request data that crossed the north slice row on M3 in a
# channel, 146 um from the port row to the spine.
set eco_split_buffer BUFx6f_ASAP7_75t_SL

# Clock pins over this slew at SS get their leaf driver sized up. The limit
# is 60 ps at TT, and two pins read 62.5 ps at TT in run r19.
set eco_clock_slew_limit 55.0
set eco_clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Slew buffer distance from a slice, about the halo
set eco_split_halo 1.1
# A route point inside the halo moves out to the nearest side within this
# reach (um)
set eco_split_reach 4.0
