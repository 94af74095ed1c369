# Port budgets' reference registers and the worst SS setup path into the
# slices, on a routed top
# Usage: in the top's stage environment (FLOW_DIR, BUILD_DIR, DESIGN,
# SDC_FILE, SLICE_DIR, BLOCK_LEFS), openroad -no_init -exit reference.tcl.
# With SDC_FIRST=1 the SDC is read before the parasitics, as the flow did
# up to 4a7b2c8.
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/final.odb
if {[info exists ::env(SDC_FIRST)] && $::env(SDC_FIRST)} {
    read_constraints
    read_spef $build_dir/$design.spef
} else {
    read_spef $build_dir/$design.spef
    read_constraints
    read_spef $build_dir/$design.spef
}

foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference $key"
}
report_checks -from [get_ports scan_in[28]] -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay max -group_path_count 5 -format end
