# Session s12 (runs/s12_top_rebuild.rst): script as run on run r26's preview databases (build s12); paths are those of the session
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $::env(DB)
read_constraints
estimate_parasitics -placement
report_checks -path_delay max -to [get_pins {u_crossbar.u_lane_0.u_port.in_data[41]_reg/D}] -fields {slew cap fanout} -digits 1 -format full_clock_expanded
