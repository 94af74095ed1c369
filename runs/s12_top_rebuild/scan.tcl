# Session s12 (runs/s12_top_rebuild.rst): script as run on run r26's preview databases (build s12); paths are those of the session
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/11_drt.odb
read_constraints
read_spef $build_dir/12_eco_round_1.spef
foreach p {u_slice3/scan_in[0] u_slice7/scan_in[3]} {
  set pin [get_pins $p]
  puts [format "PIN %s slew %.1f slack %.1f" $p [get_property $pin slew_max] [expr {[get_property $pin slack_max]}]]
}
report_check_types -max_slew -violators
report_checks -path_delay max -through [get_pins {u_slice3/scan_in[0]}] -fields {slew cap} -digits 1
