# Capture clock path of l24_data[18]_reg at SS on a routed top
# Usage: in the top's stage environment (FLOW_DIR, BUILD_DIR, DESIGN,
# SDC_FILE, SLICE_DIR, BLOCK_LEFS), openroad -no_init -exit clock_path.tcl
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/final.odb
read_spef $build_dir/$design.spef
read_constraints
read_spef $build_dir/$design.spef
report_checks -to [get_pins l24_data[18]_reg/D] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
