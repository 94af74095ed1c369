# Scan settings

# Scan flop swaps
set scan_swaps {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_exclude {*sync_stage1_reg* *sync_stage2_reg*}
set scan_enable_port scan_en

# Chains (name, clock, scan in, scan out)
if {$design eq "swz_slice"} {
    set scan_chains {
        slice0 sclk scan_in[0] scan_out[0]
        slice1 sclk scan_in[1] scan_out[1]
        slice2 sclk scan_in[2] scan_out[2]
        slice3 sclk scan_in[3] scan_out[3]
    }
} else {
    # Slice chains on bits 0 to 31
    set scan_chains {
        top_sclk0 sclk scan_in[32] scan_out[32]
        top_sclk1 sclk scan_in[33] scan_out[33]
        top_sclk2 sclk scan_in[34] scan_out[34]
        top_sclk3 sclk scan_in[35] scan_out[35]
        top_sclk4 sclk scan_in[36] scan_out[36]
        top_sclk5 sclk scan_in[37] scan_out[37]
        top_sclk6 sclk scan_in[38] scan_out[38]
        top_hclk0 hclk scan_in[39] scan_out[39]
    }
}

# Stitch band height
set stitch_band_height 1.620

# Scan enable tree
set scan_enable_buffer BUFx4_ASAP7_75t_R
