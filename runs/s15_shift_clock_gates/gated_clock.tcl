# Shift timing of a routed top at SS, before and after time_gated_registers_in_shift
# DESIGN=swz_top BUILD_DIR=build/swz_top FLOW_DIR=flow SLICE_DIR=build/swz_slice
# BLOCK_LEFS=build/swz_slice/swz_slice.lef SDC_FILE=flow/sdc/swz_top_shift.sdc
# THREADS=4 openroad -no_init -no_splash -exit runs/s15_shift_clock_gates/gated_clock.tcl

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/scripts/shift_clock_gates.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/final.odb
read_spef $build_dir/$design.spef
read_constraints
read_spef $build_dir/$design.spef

proc worst {label} {
    set scene [sta::find_scene slow]
    puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

set gate u_crossbar.u_lane_5.u_port.u_main_gate.u_icg
worst "SDC as read"
report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]
report_checks -to [get_pins {bridge_rdata[15]_reg/D}] -unconstrained -format end

time_gated_registers_in_shift
worst "case moved past the buffer tree"
report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]
report_checks -to [get_pins {bridge_rdata[15]_reg/D}] -format end
