# Top constraint check on the synthesized netlist

source $::env(FLOW_DIR)/scripts/session.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
check_constraints $::env(CHECK_SETUP_REPORT)
puts "check_setup clean: $design on $::env(SLICE_DIR)/swz_slice_ss.lib"
