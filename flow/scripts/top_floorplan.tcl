# Top floorplan

source $::env(FLOW_DIR)/scripts/session.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
check_constraints $report_dir/2_check_setup.txt

set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $macro_grid grid_x grid_y

proc snap_up {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

# Slice size from its abstract
set slice_lib_master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice_lib_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_lib_master getHeight] / double($dbu)}]

# Columns, rows and core
set core_x0 $core_margin
set core_y0 [expr {2 * $core_margin}]
set column_pitch [snap_up [expr {$slice_width + $channel}] $grid_x]
set first_x [snap_up [expr {$core_x0 + $channel}] $grid_x]
set south_y [snap_up [expr {$core_y0 + $south_row}] $grid_y]
set north_y [snap_up [expr {$south_y + $slice_height + $spine_height}] $grid_y]
set core_x1 [expr {$first_x + ($slice_columns - 1) * $column_pitch + $slice_width + $channel}]
set core_y1 [snap_up [expr {$north_y + $slice_height + $north_row}] 0.270]
set core_y1 [expr {$core_y0 + [snap_up [expr {$core_y1 - $core_y0}] 0.270]}]
set core_x1 [expr {$core_x0 + [snap_up [expr {$core_x1 - $core_x0}] 0.054]}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Slice placement
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [$inst getName]
    }
}
if {[llength $slices] != 2 * $slice_columns} {
    utl::error FLW 60 "found [llength $slices] slices"
}
foreach name [lsort -dictionary $slices] {
    regexp {([0-9]+)$} $name -> index
    set column [expr {$index % $slice_columns}]
    set x [expr {$first_x + $column * $column_pitch}]
    if {$index < $slice_columns} {
        set y $north_y
        set orient [lindex $slice_orients 0]
    } else {
        set y $south_y
        set orient [lindex $slice_orients 1]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "slice $name at $x $y $orient"
}

# Row cuts and well taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# North and south pins
set m5_offset 0.012
set m5_pitch 0.048
set pin_step [expr {round($pin_pitch / $m5_pitch)}]
set pin_length 0.192

proc matching_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {[llength $matched] == 0} {
            utl::error FLW 61 "pin pattern $pattern matches no port"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Pin row centred on x
proc place_row {names centre edge layer} {
    set count [llength $names]
    set first_track [expr {round(($centre - $::m5_offset) / $::m5_pitch) - ($count - 1) * $::pin_step / 2}]
    if {$edge eq "north"} {
        set y [expr {$::die_height - $::pin_length / 2.0}]
    } else {
        set y [expr {$::pin_length / 2.0}]
    }
    set track $first_track
    foreach name $names {
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {$::m5_offset + $track * $::m5_pitch}] $y] \
            -pin_size [list 0.024 $::pin_length] -placed_status
        incr track $::pin_step
    }
    return [list [expr {$::m5_offset + $first_track * $::m5_pitch}] \
        [expr {$::m5_offset + ($track - $::pin_step) * $::m5_pitch}]]
}

# Lane pins by column
set spans {}
for {set column 0} {$column < $slice_columns} {incr column} {
    set centre [expr {$first_x + $column * $column_pitch + $slice_width / 2.0}]
    set north [expr {$column + $slice_columns}]
    lappend spans north [place_row [matching_ports [list req${column}_* req${north}_*]] $centre north $north_layer]
    set lane0 [expr {2 * $column}]
    set lane1 [expr {2 * $column + 1}]
    lappend spans south [place_row [matching_ports [list l2${lane0}_* l2${lane1}_*]] $centre south $south_layer]
}
set die_centre [expr {$die_width / 2.0}]
lappend spans north [place_row [list $clock_pin] $die_centre north $north_layer]
lappend spans south [place_row [matching_ports $south_centre_pins] $die_centre south $south_layer]

# West pins
set m4_offset 0.012
set m4_pitch 0.048
set west_track [expr {round(($south_y + $slice_height + 2.0 - $m4_offset) / $m4_pitch)}]
foreach group $west_pins {
    foreach name [matching_ports $group] {
        place_pin -pin_name $name -layer $west_layer \
            -location [list [expr {$pin_length / 2.0}] [expr {$m4_offset + $west_track * $m4_pitch}]] \
            -pin_size [list $pin_length 0.024] -placed_status
        incr west_track $pin_step
    }
    incr west_track [expr {4 * $pin_step}]
}

# Pin checks
foreach edge {north south} {
    set ranges {}
    foreach {side span} $spans {
        if {$side eq $edge} {
            lappend ranges $span
        }
    }
    set ranges [lsort -real -index 0 $ranges]
    for {set i 1} {$i < [llength $ranges]} {incr i} {
        if {[lindex $ranges $i 0] <= [lindex $ranges [expr {$i - 1}] 1]} {
            utl::error FLW 62 "pin rows overlap on the $edge edge: $ranges"
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 63 "pin [$term getName] is in no pin group"
    }
}

check_macros

# Floorplan report
set fh [open $report_dir/2_floorplan.txt w]
puts $fh [format "die %.3f x %.3f um, slices %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
puts $fh [format "channels %.3f um, spine %.3f um, north row %.3f um, south row %.3f um" \
    [expr {$column_pitch - $slice_width}] [expr {$north_y - $south_y - $slice_height}] \
    [expr {$core_y1 - $north_y - $slice_height}] [expr {$south_y - $core_y0}]]
foreach {side span} $spans {
    puts $fh [format "%s pins from %.3f to %.3f um" $side {*}$span]
}
close $fh

save_checkpoint 2_floorplan
