# Diagnosis s11 (runs/s11_r25_top_setup.rst): script as run on copies of run r25's and r23's databases; paths are those of the diagnosis
# FF hold at the func worst endpoint, one corner, on a copy
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create fast FF]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/$::env(DB)
read_constraints
read_spef $build_dir/$::env(SPEF)
puts [format "HOLD worst FF %.1f ps" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]
report_checks -path_delay min -to [get_pins u_crossbar.u_lane_2.u_port.in_data[38]_reg/SI] -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
