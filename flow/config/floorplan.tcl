# Floorplan settings

if {$design eq "swz_slice"} {

    # Core size
    set core_utilization 0.52
    set core_aspect 0.85

    # Core sizes snap to eight sites (nine M5 tracks) across and to whole
    # rows up. The north margin pads the die height to 0.032 um past a
    # multiple of 0.256 um, which keeps every fourth M6 track on the same set
    # in both orientations at the top.
    set core_margin 1.080
    set width_grid 0.432
    set height_grid 0.270
    set mirror_period 0.256
    set mirror_phase 0.032

    # Macro grid and orientations
    set macro_grid {0.001 0.048}
    set way_master fakeram_256x64
    set queue_master fakeregfile_64x64
    set descriptor_master fakeram_32x46
    set way_orients {MY R0}
    set queue_orient R0
    set descriptor_orients {MY R0}

    # Descriptor SRAM position
    set descriptor_gap 8.640
    set descriptor_depth 10.800

    # Macro halos
    # A half-density band in front of each macro's pin edge leaves room for
    # the hold buffers added later.
    set macro_halo 1.080
    set pin_band_depth 4.320
    set pin_band_density 50

    # Pin groups from west to east
    set pin_layer M5
    set pin_side north
    set pin_pitch 0.144
    set pin_group_gap 1.440
    set pin_groups_west {
        {scan_en scan_in* scan_out*}
        {flt_*}
        {cfg_*}
        {req_*}
    }
    set pin_groups_east {
        {srst_n}
        {out_*}
        {miss_*}
        {fill_*}
    }
    set clock_pin sclk

} else {

    # Top outline
    set north_row 10.0
    set spine_height 60.0
    set south_row 12.0
    set channel 11.0
    set core_margin 1.080
    set slice_master swz_slice
    set slice_orients {MX R0}
    set slice_columns 4

    # Slices snap to sites and M5 tracks across and to four M6 tracks up, so
    # that their pins and reserved tracks line up with the top's.
    set macro_grid {0.432 0.256}
    set macro_halo 1.080

    # Top pins
    set pin_pitch 0.192
    set clock_pin sclk
    set north_layer M5
    set south_layer M5
    set west_layer M4
    set south_centre_pins {axi_*}
    set west_pins {
        {hclk hrst_n srst_n}
        {ahb_*}
        {irq}
        {scan_en scan_mode scan_in* scan_out*}
    }
}
