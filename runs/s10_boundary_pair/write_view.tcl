# Trial s10 (runs/s10_boundary_pair.rst): writes one slice view of run r23 with early or late output arcs; paths are those of the trial
# Slice view at one corner with early or late clock-to-output arcs, as abstract.tcl writes it,
# on the flow's own SPEF of final.odb (read only), written under our folder
set design swz_slice
set flow_dir /work/r23/flow
set build_dir /var/cache/melilla-r23/swz_slice
set out_dir /var/cache/melilla-s10/f1/views
source $flow_dir/config/platform.tcl
set_thread_count 2
source $flow_dir/scripts/timing_view.tcl
set corner $::env(WV_CORNER)
set arrival $::env(WV_ARRIVAL)
dict set ::view_output_arrival $corner $arrival

set ::timing_view 1
source $::platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $corner $place_vts] $macro_libs] { read_liberty $lib }
read_db $build_dir/final.odb
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/swz_slice_func.sdc
set_dont_use $::dont_use_cells
source $::rc_script
set_wire_rc -clock -layer $::clock_wire_layer
read_spef $build_dir/${design}_abstract_[string tolower $corner].spef
report_parasitic_annotation

set tag [string tolower $corner]_$arrival
set library $out_dir/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $library
finish_timing_view $library $corner
puts "written $library"
