# Top global routing

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/scripts/trunk_route.tcl
source $flow_dir/scripts/trunk_cells.tcl

set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/9_cts.odb
read_constraints
apply_rules

# Routing layers and adjustments
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Trunk nets
# The trunk rule's double spacing comes off here. With it the router kept
# dropping the rule net by net and starting its congestion iterations again
# (run r15).
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        if {[$rule getName] eq $clock_rule} {
            lappend trunk_nets $net
        }
        $net setNonDefaultRule NULL
    }
}

# The reserved M7 tracks come off while the router plans and go back before
# any wire is drawn. The router counts a minimum-width obstruction as
# blocking the tracks beside it too, so with them every wire across a slice
# overflowed (run r15).
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend reserved_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
puts "reserved $reserved_layer tracks set aside for global routing: [llength $reserved_boxes]"

# First routing, for parasitics
global_route -allow_congestion -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
report_top_clock_tree 10_grt_before_repair

# Repair on the routes' parasitics
repair_design -max_utilization 80 -slew_margin $slew_margin -cap_margin $cap_margin
# No buffer removal, as at the clock tree stage (run r25)
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent \
    -skip_buffer_removal
if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent} message]} {
    utl::warn FLW 75 "hold repair after global routing stopped: $message"
}
detailed_placement
# No optimize_mirroring
move_trunk_cells_off_straps $trunk_nets M5 $trunk_strap_clearance $trunk_move_sites \
    $report_dir/10_trunk_cells.txt
check_placement -verbose -report_file_name $report_dir/10_check_placement.txt
global_connect
check_supply_pins

# Second routing
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/10_congestion_markers.rpt
set log [utl::teeStringEnd]

# ASAP7 has no antenna rules and no diode cell, so the check must find no
# violation.
set antennas [check_antennas -report_file $report_dir/10_antenna.txt]
if {![string is integer -strict $antennas]} {
    utl::error FLW 73 "check_antennas gave no violation count"
}

# Congestion table and overflow
set table {}
set overflow 0
set inside 0
foreach line [split $log "\n"] {
    if {[string match "*Layer*Resource*Demand*" $line]} {
        set inside 1
    }
    if {$inside} {
        lappend table $line
        if {[regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> total_overflow]} {
            set overflow $total_overflow
            set inside 0
        }
    }
}
set fh [open $report_dir/10_grt.txt w]
puts $fh [join $table "\n"]
puts $fh "overflow $overflow"
puts $fh "antenna violations $antennas"
close $fh

# Reserved tracks back
foreach box $reserved_boxes {
    odb::dbObstruction_create $block {*}$box
}

estimate_parasitics -global_routing
report_top_clock_tree 10_grt

# Trunk detailed routing
route_trunk_in_detail $trunk_nets $signal_bottom_layer [lindex $clock_layers 0] \
    $trunk_window $trunk_window_strip $trunk_route_iterations $report_dir/10_drc_trunk.rpt

save_checkpoint 10_grt

if {$overflow > 0} {
    utl::error FLW 70 "global routing overflow of $overflow, see $report_dir/10_congestion_markers.rpt"
}
if {$antennas > 0} {
    utl::error FLW 72 "$antennas antenna violations, see $report_dir/10_antenna.txt"
}
