# Slice abstract at one corner

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/power.tcl
source $flow_dir/config/route.tcl
source $flow_dir/scripts/timing_view.tcl

# View source and corner
set ::timing_view 1
set source $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)

# Early and late views
# A view of the pair keeps only the early (min) or late (max) clock-to-output
# arcs, for a reader that loads both with read_liberty -min and -max. It is
# written on the SPEF of the corner's single view.
set arrival [expr {[info exists ::env(ABSTRACT_ARRIVAL)] ? $::env(ABSTRACT_ARRIVAL) : ""}]
set view_name ${design}_[string tolower $corner]
if {$arrival ne ""} {
    if {$arrival ni {min max} || $source ne "final"} {
        utl::error FLW 113 "a view of the pair needs ABSTRACT_ARRIVAL min or max and the final database"
    }
    dict set ::view_output_arrival $corner $arrival
    append view_name _[dict get {min early max late} $arrival]
}
read_timing_views $corner
read_db $build_dir/$source.odb

# write_timing_model counts a port's driving cell into every arc from that
# port (7.4 ps of fill_error's setup at SS in run r22), so set_driving_cell
# is a no-op here, as in the hand-off views.
rename set_driving_cell {}
proc set_driving_cell {args} {}
if {$source eq "final"} {
    set ::clock_tree_built 1
    read_constraints

    # Extraction with the platform's cut resistances
    if {$arrival eq ""} {
        foreach {cut ohms} $via_resistances {
            [[ord::get_db_tech] findLayer $cut] setResistance $ohms
        }
        extract_parasitics -ext_model_file $extraction_rules
    }

    # The extraction reaches the timer only through a SPEF. Without this
    # round trip every arc was written with no wire load (run r19).
    set spef $build_dir/${design}_abstract_[string tolower $corner].spef
    if {$arrival eq ""} {
        write_spef $spef
    } elseif {![file exists $spef]} {
        utl::error FLW 114 "no $spef from the corner's own view"
    }
    read_spef $spef
    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        utl::error FLW 110 "no parasitic annotation count in the report"
    }
    set drivers [llength [get_nets *]]
    if {$unannotated > 0.02 * $drivers} {
        utl::error FLW 111 "$unannotated of $drivers drivers have no parasitics"
    }
} else {
    read_constraints
    estimate_parasitics -placement
}

# Abstract LEF and timing model
if {$corner eq "SS" && $arrival eq ""} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
set library $build_dir/$view_name.lib
write_timing_model -library_name $view_name -cell_name $design $library

# Cell power for the top's IR estimate
# The macros are counted there by fixed figures.
if {$corner eq "TT" && $arrival eq ""} {
    set scene [sta::cmd_scene]
    set total [lindex [sta::design_power $scene] 3]
    set macros 0.0
    set counted 0.0
    foreach inst [get_cells -filter "ref_name =~ fake*"] {
        set macros [expr {$macros + [lindex [sta::instance_power $inst $scene] 3]}]
        set counted [expr {$counted + [dict get $macro_power [get_property $inst ref_name]]}]
    }
    set fh [open $build_dir/${design}_power.txt w]
    puts $fh [format "cell_mw %.3f macro_mw %.3f" [expr {1000.0 * ($total - $macros)}] $counted]
    close $fh
}

# The power figure is taken between the model and its completion. Taken
# before the model, it moved every TT clock-to-output arc later.
finish_timing_view $library $corner
