# Session s12 (runs/s12_top_rebuild.rst): script as run on run r26's preview databases (build s12); paths are those of the session
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/$::env(DB)
read_constraints
read_spef $build_dir/12_eco_round_1.spef
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 1 -format full_clock_expanded
foreach p {u_crossbar.u_lane_2.u_port.in_data[24]_reg/CLK u_crossbar.u_lane_2.u_port.in_data[13]_reg/CLK} {
  puts "CLK $p arrival [get_property [get_pins $p] arrival_max_rise] slew [get_property [get_pins $p] slew_max]"
}
