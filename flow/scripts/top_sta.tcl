# Routed top timing

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/scripts/shift_clock_gates.tcl

# One corner per session, as signoff times it. With SS and FF loaded
# together, the port budgets' reference register is chosen for both corners
# at once, and FF hold on req6_data read -0.4 ps here against -8.6 ps in
# signoff (run r18).
set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
set timing_corners [dict create [dict get {SS slow TT typical FF fast} $corner] $corner]
set scene [lindex [dict keys $timing_corners] 0]

set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/final.odb

# Parasitics before the SDC, which picks the port budgets' reference register
# (at_mean_arrival) on the clock arrivals at hand. With the SDC first, run
# r27's top took a register 32 ps after signoff's and read -15.1 ps at SS on
# scan_in[28], where signoff reads +17.3 ps. The SPEF is read again after the
# SDC, which reduced the first copy with its output loads.
read_spef $build_dir/$design.spef
read_constraints
time_gated_registers_in_shift
read_spef $build_dir/$design.spef

if {$mode eq "func"} {
    report_top_clock_tree 12_sta_[string tolower $corner]
}

# Report files
set base $report_dir/12_sta.${mode}_[string tolower $corner]
report_checks -path_delay max -format end -group_path_count 200 > $base.setup_ends.txt
report_checks -path_delay min -format end -group_path_count 200 > $base.hold_ends.txt
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 > $base.setup_worst.txt
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 > $base.hold_worst.txt

set fh [open $base.txt w]
puts $fh [format "%-5s %-5s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min] * 1e12}]]
close $fh
