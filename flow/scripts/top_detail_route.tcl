# Top detailed routing and fillers

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl

set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/10_grt.odb
read_constraints
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]

detailed_route -output_drc $report_dir/11_drc.rpt \
    -droute_end_iter $detail_route_iterations -verbose 1

# Violation count
set violations 0
if {[file exists $report_dir/11_drc.rpt]} {
    set fh [open $report_dir/11_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $fh]]
    close $fh
}

# Routed checkpoint, so that a later failure costs no routing
write_db $build_dir/11_drt.odb

# Filler cells
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $report_dir/11_check_placement.txt

# The final database is written before any extraction, because extraction
# drops the router's patches.
save_checkpoint final

# Stage report
set fh [open $report_dir/11_drt.txt w]
puts $fh "detailed routing violations: $violations"
puts $fh [design_size]
close $fh

if {$violations > 0} {
    utl::warn FLW 71 "$violations detailed routing violations, see $report_dir/11_drc.rpt"
}
