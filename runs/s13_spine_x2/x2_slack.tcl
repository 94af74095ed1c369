# Setup and hold of the lanes' X2 registers, into and out of them, at one corner
# Usage: STA_CORNER=SS|FF X2_DB=... X2_SPEF=... with the top's stage environment
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set corner $::env(STA_CORNER)
set timing_corners [dict create [dict get {SS slow TT typical FF fast} $corner] $corner]
set ::clock_tree_built 1
read_top_corner_views
read_db $::env(X2_DB)
read_constraints
read_spef $::env(X2_SPEF)
set x2 [get_cells -quiet {u_crossbar.u_lane_*.u_port.in_data*_reg}]
foreach lane {0 1 2 3 4 5 6 7} {
    set regs [get_cells "u_crossbar.u_lane_$lane.u_port.in_data*_reg"]
    set data [get_pins "u_crossbar.u_lane_$lane.u_port.in_data*_reg/D"]
    puts "== lane $lane $corner"
    report_checks -to $data -path_delay max -format end -group_path_count 1
    report_checks -from $regs -path_delay max -format end -group_path_count 1
    report_checks -to $data -path_delay min -format end -group_path_count 1
    report_checks -from $regs -path_delay min -format end -group_path_count 1
}
