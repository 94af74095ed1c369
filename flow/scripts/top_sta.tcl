# Timing of the routed top at SS and FF from the routed database's own
# extraction, one corner per SPEF read

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl

set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/final.odb
read_constraints

# Cut resistances: kohm in the platform's script, ohm on the layers
set fh [open $cut_resistance_script]
set text [read $fh]
close $fh
set cuts 0
foreach {line cut resistance} [regexp -all -inline -line \
        {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
        utl::error FLW 90 "cut layer $cut of $cut_resistance_script is not in the technology"
    }
    $layer setResistance [expr {$resistance * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    utl::error FLW 91 "no cut resistance found in $cut_resistance_script"
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$design.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $build_dir/$design.spef
}

report_top_clock_tree 12_sta
report_checks -path_delay max -scenes slow -format end -group_path_count 200 > $report_dir/12_sta.ends_slow.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 200 > $report_dir/12_sta.hold_ends_fast.txt

set lines [list "routed top, extracted with [file tail $extraction_rules] and $cuts cut resistances, SPEF $design.spef read for each corner"]
foreach corner [dict keys $timing_corners] {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-5s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
set fh [open $report_dir/12_sta.txt w]
puts $fh [join $lines "\n"]
close $fh
