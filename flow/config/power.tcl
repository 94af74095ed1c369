# Power grid settings

set power_net VDD
set ground_net VSS

# Row rails
set rail_width 0.018

if {$design eq "swz_slice"} {

    # M5 straps
    set m5_width 0.120
    set m5_spacing 0.072
    set m5_pitch 5.400
    set m5_offset 2.700

    # Macro straps
    # A third of M5 over each macro stays free for signal wires.
    set macro_strap_width 0.216
    set macro_strap_spacing 0.216
    set macro_strap_pitch 1.296
    set macro_pin_clearance 1.0
    set macro_strap_clearance 0.3

    # M6 supply pins
    # M6 carries only minimum-width VDD and VSS pairs every 5.12 um, and these
    # are the slice's supply pins. A denser grid cost 42 ps of setup on the
    # fill-to-valid path (run r13).
    set m6_width 0.032
    set m6_pitch 5.120

    # VDD track phase (modulo four)
    set m6_power_phase 1

} else {

    # Bumps and M9 straps
    set bump_column_pitch 20.0
    set bump_row_pitch 40.0
    set bump_size 16.0
    set m9_width 1.600
    set m9_offsets {-6.0 -2.0 2.0 6.0}
    set m89_cut_pitch 0.400

    # M8 straps
    # Narrow M8 straps at twice the density halve each slice's M7 run to M8.
    # Straps of 1.6 um every 2.5 um gave 3.14% at slice 3 (run r16).
    set m8_width 0.800
    set m8_pitch 2.5
    set m78_cut_pitch 0.200

    # M7 supply
    # M7 holds minimum-width VDD and VSS pairs every six tracks, the densest
    # that still leaves one track in three for signals, because the drop
    # falls with the number of lines.
    set m7_width 0.032
    set m7_pitch 0.384
    set m7_power_phase 1

    # Dense M7 over the slice pins
    set m7_dense_half_width 3.0

    # M5 and M6, as in the slice
    set m5_width 0.120
    set m5_spacing 0.072
    set m5_pitch 5.400
    set m5_offset 2.700
    set m6_width 0.032
    set m6_pitch 5.120
    set m6_power_phase 1
    set m6_period 4

    # M8 and M9 sheet resistances come from the extraction rules, because the
    # platform gives none.
    set m8_resistance 8.4e-3
    set m9_resistance 8.9e-3
    set ir_voltage 0.70
}

# Macro power for IR (mW)
set macro_power {fakeram_256x64 5.0 fakeregfile_64x64 3.0 fakeram_32x46 1.5}
