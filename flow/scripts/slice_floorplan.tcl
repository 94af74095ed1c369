# Slice floorplan

source $::env(FLOW_DIR)/scripts/session.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
check_constraints $report_dir/2_check_setup.txt

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core and die
# The die height is padded on the north so that the reserved M6 tracks map
# onto themselves under MX.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $width_grid) * $width_grid}]
set core_height [expr {ceil($core_area / $core_width / $height_grid) * $height_grid}]
set core_x0 $core_margin
set core_y0 [expr {2 * $core_margin}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
set excess [expr {fmod($die_height - $mirror_phase, $mirror_period)}]
if {$excess > 1e-6} {
    set die_height [expr {$die_height + $mirror_period - $excess}]
}
set die_height [expr {round($die_height * 1000) / 1000.0}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Macro placement
# Macro y snaps to the 0.048 um M4 grid so that the pins meet the M4 tracks.
proc macro_instances {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] == 0} {
        utl::error FLW 10 "no instance of $master"
    }
    return [lsort $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc place {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts "macro $name [[$inst getMaster] getName] at $x $y $orient"
}

# Way SRAMs in the south corners
set ways [macro_instances $way_master]
lassign [macro_size [lindex $ways 0]] way_width way_height
place [lindex $ways 0] $core_x0 $core_y0 [lindex $way_orients 0]
place [lindex $ways 1] [expr {$core_x1 - $way_width}] $core_y0 [lindex $way_orients 1]

# Replay queue between the ways
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set queue [macro_instances $queue_master]
lassign [macro_size $queue] queue_width queue_height
place $queue [snap [expr {$centre_x - $queue_width / 2.0}] 0.054] $core_y0 $queue_orient

# Descriptor SRAMs at the north centre
set descriptors [macro_instances $descriptor_master]
lassign [macro_size [lindex $descriptors 0]] descriptor_width descriptor_height
set descriptor_y [snap [expr {$core_y1 - $descriptor_depth - $descriptor_height}] 0.048]
place [lindex $descriptors 0] \
    [snap [expr {$centre_x - $descriptor_gap / 2.0 - $descriptor_width}] 0.054] \
    $descriptor_y [lindex $descriptor_orients 0]
place [lindex $descriptors 1] \
    [snap [expr {$centre_x + $descriptor_gap / 2.0}] 0.054] \
    $descriptor_y [lindex $descriptor_orients 1]

# Row cuts and well taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin edge density bands
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set band [list $x1 $y0 [expr {min($x1 + $pin_band_depth, $core_x1)}] $y1]
    } else {
        set band [list [expr {max($x0 - $pin_band_depth, $core_x0)}] $y0 $x0 $y1]
    }
    create_blockage -region $band -max_density $pin_band_density
}

# Pins from the centre outwards
if {$pin_side ne "north"} {
    utl::error FLW 14 "slice pins are placed on the north edge, not $pin_side"
}

# M5 pin tracks
set track_offset 0.012
set track_pitch 0.048
set centre_track [expr {round(($die_width / 2.0 - $track_offset) / $track_pitch)}]
set pin_step [expr {round($pin_pitch / $track_pitch)}]
set gap_step [expr {round($pin_group_gap / $track_pitch)}]
set pin_length 0.192

# Ports of a pin group
proc group_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {[llength $matched] == 0} {
            utl::error FLW 11 "pin pattern $pattern matches no port"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# One pin on the north edge
proc place_edge_pin {name track} {
    set x [expr {$::track_offset + $track * $::track_pitch}]
    place_pin -pin_name $name -layer $::pin_layer \
        -location [list $x [expr {$::die_height - $::pin_length / 2.0}]] \
        -pin_size [list 0.024 $::pin_length] -placed_status
}

# Clock, then groups outwards
place_edge_pin $clock_pin $centre_track
set track [expr {$centre_track - $gap_step}]
foreach group $pin_groups_west {
    foreach name [lreverse [group_pins $group]] {
        place_edge_pin $name $track
        set track [expr {$track - $pin_step}]
    }
    set track [expr {$track - $gap_step + $pin_step}]
}
set west_end [expr {$track_offset + $track * $track_pitch}]
set track [expr {$centre_track + $gap_step}]
foreach group $pin_groups_east {
    foreach name [group_pins $group] {
        place_edge_pin $name $track
        set track [expr {$track + $pin_step}]
    }
    set track [expr {$track + $gap_step - $pin_step}]
}
set east_end [expr {$track_offset + $track * $track_pitch}]
if {$west_end < $core_margin || $east_end > $die_width - $core_margin} {
    utl::error FLW 12 "pins run past the north edge ($west_end to $east_end)"
}

# Unplaced pins
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 13 "pin [$term getName] is in no pin group"
    }
}

check_macros

# Floorplan report
set fh [open $report_dir/2_floorplan.txt w]
puts $fh [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $fh [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $fh [format "pins from x = %.3f to %.3f um" $west_end $east_end]
close $fh

save_checkpoint 2_floorplan
