# Shared OpenROAD session setup

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/config/platform.tcl
source $flow_dir/config/rules.tcl
source $flow_dir/config/floorplan.tcl
set_thread_count $::env(THREADS)

# Slice view at the top
set block_lefs {}
if {$design eq "swz_top"} {
    set block_lefs [list $::env(SLICE_DIR)/swz_slice.lef]
}

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] {
        read_lef $lef
    }
}

# Timing views of one corner
proc read_timing_views {corner} {
    source $::platform_dir/liberty_suppressions.tcl
    set block_libs {}
    if {$::design eq "swz_top"} {
        lappend block_libs $::env(SLICE_DIR)/swz_slice_[string tolower $corner].lib
    }
    foreach lib [concat [kit_libs $corner $::place_vts] $::macro_libs $block_libs] {
        read_liberty $lib
    }
}

# Both corners in one session. OpenSTA reads a library name only once, so
# the second corner gets a copy of each typical macro view under a new
# library name.
proc read_corner_views {} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $::timing_corners]
    set first [lindex [dict keys $::timing_corners] 0]
    file mkdir $::build_dir/liberty
    dict for {corner kit_corner} $::timing_corners {
        set macro_views $::macro_libs
        if {$corner ne $first} {
            set macro_views {}
            foreach lib $::macro_libs {
                set name [file rootname [file tail $lib]]
                set fh [open $lib]
                set text [read $fh]
                close $fh
                regsub {library\s*\(\s*[^)]*\)} $text "library (${name}_$corner)" text
                set copy $::build_dir/liberty/${name}_$corner.lib
                set fh [open $copy w]
                puts -nonewline $fh $text
                close $fh
                lappend macro_views $copy
            }
        }
        foreach lib [concat [kit_libs $kit_corner $::place_vts] $macro_views] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_checkpoint {name} {
    read_timing_views SS
    read_db $::build_dir/$name
    read_constraints
}

# Any SDC warning (an object that matches nothing, a bad argument) stops the
# stage as an error would.
proc read_constraints {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "SDC $::env(SDC_FILE): $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING [^\n]*} $log]
    if {[llength $warnings] > 0} {
        utl::error FLW 2 "SDC $::env(SDC_FILE) gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    set_dont_use $::dont_use_cells
    source $::rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Constraint check
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set fh [open $report w]
    puts $fh $log
    close $fh
    set problems 0
    foreach line [split $log "\n"] {
        set item [string trim $line]
        if {$item eq "" || [string match "Warning: There are * unconstrained endpoints." $item]} {
            continue
        }
        set allowed 0
        foreach pattern $::unconstrained_allowed {
            if {[regexp $pattern $item]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            incr problems
        }
    }
    if {$problems > 0} {
        utl::error FLW 3 "check_setup is not clean ($problems items), see $report"
    }
}

proc save_checkpoint {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Masters that take padding
proc padded_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals >= $::padding_min_pins} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

proc apply_rules {} {
    set_placement_padding -masters [padded_masters] -left $::padding_sites -right $::padding_sites
    set_routing_layers -signal $::signal_bottom_layer-[lindex $::routing_layers 1] \
        -clock $::clock_bottom_layer-[lindex $::routing_layers 1]
}

# Macro legality
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    lassign $::macro_grid grid_x grid_y
    set grid_x [expr {round($grid_x * $dbu)}]
    set grid_y [expr {round($grid_y * $dbu)}]
    set boxes {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 30 "macro $name lies outside the core"
            incr errors
        }
        if {[$box xMin] % $grid_x != 0 || [$box yMin] % $grid_y != 0} {
            utl::warn FLW 31 "macro $name is off the $::macro_grid um grid"
            incr errors
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            utl::warn FLW 32 "macro $name is not fixed"
            incr errors
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                utl::warn FLW 33 "macros $name and $other overlap"
                incr errors
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$errors > 0} {
        utl::error FLW 34 "$errors illegal macro placements"
    }
}

# Unconnected supply pins
proc check_supply_pins {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        utl::error FLW 35 "$unconnected supply pins are on no net"
    }
}

# Placement report
proc report_placement {stage} {
    estimate_parasitics -placement
    set base $::report_dir/$stage
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > $base.paths.txt
    report_checks -path_delay max -format end -group_path_count 200 > $base.ends.txt

    set fh [open $base.txt w]
    puts $fh [format "setup WNS %.1f ps, TNS %.1f ps (SS, ideal clocks, placement parasitics)" \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
    puts $fh [design_size]
    close $fh
    set fh [open $base.txt]
    puts [read $fh]
    close $fh
}

# Instance count and utilization
proc design_size {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    return [format "instances %d, of which logic %d and SLVT %d (%.1f%% of logic, limit %d%%)\nutilization %.1f%% (cells, taps and macros over the core of %.0f um2)" \
        [llength [$block getInsts]] $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}] $::slvt_limit_pct \
        [expr {100.0 * $area / $core_area}] $core_area]
}

# Clock arrivals by corner (ps)
proc clock_arrivals {pin} {
    set arrivals {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
            dict set arrivals $corner [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $arrivals
}

# Clock tree report
proc report_clock_tree {stage} {
    sta::worst_slack_cmd max

    # Clock pins by group
    set groups {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::macro_names} {
            dict lappend groups SRAM $pin
        } elseif {![string match ICG* [get_property $cell ref_name]]} {
            dict lappend groups flop $pin
        }
    }

    # Insertion delay by corner
    set lines {}
    set slew 0.0
    set slew_pin ""
    foreach corner [dict keys $::timing_corners] {
        set all {}
        dict for {group pins} $groups {
            set times {}
            foreach pin $pins {
                if {[dict exists [clock_arrivals $pin] $corner]} {
                    lappend times [dict get [clock_arrivals $pin] $corner]
                }
            }
            lappend all {*}$times
            if {[llength $times] > 0} {
                lappend lines [format "%-5s insertion delay %s pins %d: min %.1f max %.1f ps" $corner $group \
                    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            }
        }
        lappend lines [format "%-5s insertion delay flops and SRAMs: spread %.1f ps (budget %s ps at SS)" $corner \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $::insertion_budget]
    }

    # Worst clock-pin slew
    dict for {group pins} $groups {
        foreach pin $pins {
            set value [get_property $pin slew_max]
            if {$value > $slew} {
                set slew $value
                set slew_pin [get_full_name $pin]
            }
        }
    }
    lappend lines [format "clock-pin slew, worst corner: %.1f ps at %s" $slew $slew_pin]

    # Slack by corner
    foreach corner [dict keys $::timing_corners] {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-5s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }

    # Report files
    lappend lines [design_size]
    set base $::report_dir/$stage
    set fh [open $base.clock.txt w]
    puts $fh [join $lines "\n"]
    close $fh
    puts [join $lines "\n"]
    foreach corner [dict keys $::timing_corners] {
        report_clock_skew -scenes $corner > $base.skew_$corner.txt
        report_checks -path_delay max -scenes $corner -group_path_count 10 \
            -fields {slew cap input_pins fanout} -digits 1 > $base.setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 10 \
            -fields {slew cap input_pins fanout} -digits 1 > $base.hold_$corner.txt
    }
}
