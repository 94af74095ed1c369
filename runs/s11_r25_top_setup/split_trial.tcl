# Diagnosis s11 (runs/s11_r25_top_setup.rst): script as run on copies of run r25's and r23's databases; paths are those of the diagnosis
# What-if on a copy of r25's final database: a slew limit and repeaters on net2016
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/final.odb
read_constraints

proc show {label} {
    set pin [get_pins u_slice3/scan_in[0]]
    puts [format "TRIAL %-40s slew %.1f ps slack %.1f ps" $label [get_property $pin slew_max] [get_property $pin slack_max]]
}

# Routed parasitics first
read_spef $build_dir/swz_top.spef
show "routed (extracted spef)"

# Does a design-level limit reach the slice pins?
puts "TRIAL slew violations before limit: [sta::max_slew_violation_count]"
set_max_transition 320 [current_design]
puts "TRIAL slew violations with set_max_transition 320 on the design: [sta::max_slew_violation_count]"
report_check_types -max_slew -max_count 12 -digits 1

# Placement estimate on M4 (the layer the routed net mostly uses) and on M6
foreach layer {M4 M6} {
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    show "estimate, unsplit, $layer"
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set net [$block findNet net2016]
set driver [$net getFirstOutput]
proc add_buffer {name x y fromnet} {
    global block master
    set buffer [odb::dbInst_create $block $master $name]
    set feed [odb::dbNet_create $block ${name}_in]
    set drv [$fromnet getFirstOutput]
    $drv disconnect
    $drv connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $fromnet
    $buffer setLocation [expr {int($x*1000)}] [expr {int($y*1000)}]
    $buffer setPlacementStatus PLACED
}
# One repeater halfway along the route, in the spine
add_buffer trial_split_1 208.0 140.0 $net
foreach layer {M4 M6} {
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    show "estimate, one repeater at 208 um, $layer"
}
# Second repeater (thirds)
[$block findInst trial_split_1] setLocation 150000 140000
add_buffer trial_split_2 268.0 140.0 $net
foreach layer {M4} {
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    show "estimate, repeaters at 150 and 268 um, $layer"
}
report_checks -through [get_pins u_slice3/scan_in[0]] -path_delay max -fields {slew cap} -digits 1
