# Top global routing on M2 to M7 with the clock trunks on M6 and M7, the
# antenna check, congestion, and timing with the routes' parasitics. One
# route takes about 30 minutes here, so no repair and second route follow
# it as in the slice; the repair at both corners is the clock tree stage's.

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl

set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/9_cts.odb
read_constraints
apply_rules

# Clock nets stay on the trunk layers; the reserved M7 tracks are
# obstructions from the rules stage, so they stay blocked here
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The trunk's double-spacing rule comes off for this pass: with it, the
# router kept dropping it net by net and starting its congestion iterations
# again, over ten rounds in 40 minutes
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/10_congestion_markers.rpt
set log [utl::teeStringEnd]

# ASAP7 has no antenna rules and no diode cell, so there is nothing to
# repair with; the check must find no violation
set antennas [check_antennas -report_file $report_dir/10_antenna.txt]
if {![string is integer -strict $antennas]} {
    utl::error FLW 73 "check_antennas gave no violation count"
}

# Congestion table and overflow
set table {}
set overflow 0
set inside 0
foreach line [split $log "\n"] {
    if {[string match "*Layer*Resource*Demand*" $line]} {
        set inside 1
    }
    if {$inside} {
        lappend table $line
        if {[regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> total_overflow]} {
            set overflow $total_overflow
            set inside 0
        }
    }
}
set fh [open $report_dir/10_grt.txt w]
puts $fh [join $table "\n"]
puts $fh "overflow $overflow"
puts $fh "antenna violations $antennas"
close $fh

estimate_parasitics -global_routing
report_top_clock_tree 10_grt
save_checkpoint 10_grt

if {$overflow > 0} {
    utl::warn FLW 70 "global routing overflow of $overflow, see $report_dir/10_congestion_markers.rpt"
}
if {$antennas > 0} {
    utl::error FLW 72 "$antennas antenna violations, see $report_dir/10_antenna.txt"
}
