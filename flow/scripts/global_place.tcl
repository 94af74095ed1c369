# Slice global placement

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/place.tcl

open_checkpoint 5_scan.odb
apply_rules
check_macros
check_supply_pins
check_constraints $report_dir/6_check_setup.txt

global_placement -timing_driven -routability_driven -density $place_density

# Port buffers
buffer_ports -inputs -outputs

# Design repair
estimate_parasitics -placement
repair_design -max_utilization 80
global_connect
check_supply_pins

report_placement 6_gpl
save_checkpoint 6_gpl
