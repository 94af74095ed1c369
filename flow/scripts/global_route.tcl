# Slice global routing

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/cts.tcl
source $flow_dir/config/route.tcl
source $flow_dir/scripts/trunk_route.tcl

set ::clock_tree_built 1
read_corner_views
read_db $build_dir/9_cts.odb
read_constraints
apply_rules

# Routing layers and adjustments
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# First global route
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_tree 10_grt_before_repair

# Repair, then route again from scratch. The incremental router stopped on
# an edge usage of 65533 (GRT-0228) after repair, an underflow.
repair_design -max_utilization 80
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $max_buffer_percent
detailed_placement
check_placement -verbose -report_file_name $report_dir/10_check_placement.txt
global_connect
check_supply_pins

utl::teeStringBegin
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/10_congestion_markers.rpt
set log [utl::teeStringEnd]

# ASAP7 has no antenna rules, so this check can only report none
check_antennas -report_file $report_dir/10_antenna.txt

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
close $fh

estimate_parasitics -global_routing
report_clock_tree 10_grt

# Trunk detailed routing
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $clock_rule} {
        lappend trunk_nets $net
    }
}
route_trunk_in_detail $trunk_nets $signal_bottom_layer [lindex $clock_layers 0] \
    $trunk_window $trunk_window_strip $trunk_route_iterations $report_dir/10_drc_trunk.rpt

save_checkpoint 10_grt

if {$overflow > 0} {
    utl::error FLW 70 "global routing overflow of $overflow, see $report_dir/10_congestion_markers.rpt"
}
