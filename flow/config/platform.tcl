# ASAP7 kit views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_names {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Liberty files by corner and Vt
proc kit_libs {corner vts} {
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set files {}
    foreach vt $vts {
        foreach {group date} $dates {
            set base $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
            if {[file exists $base.gz]} {
                lappend files $base.gz
            } else {
                lappend files $base
            }
        }
    }
    return $files
}

# Vts by stage
# The first Vt of each list gives the flops and clock buffers.
set synth_vts {L R}
set place_vts {L R SL}
set slvt_limit_pct 35

# Cells kept from the optimizer
# The x1p and xp variants are barred as in the platform. DFFHQx4 has no scan
# twin, and scan flops, clock gates and set/reset flops are only placed on
# purpose.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
}

# Clock wires are estimated on M5 (19 ohm/um) and not with the platform's
# mean of 51 ohm/um.
set rc_script $platform_dir/setRC.tcl
set clock_wire_layer M5
