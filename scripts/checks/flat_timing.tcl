# Flat setup and hold

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir [require FLAT_REPORT_DIR]
set path_count [expr {[optional FLAT_PATH_COUNT] eq "" ? 10 : [optional FLAT_PATH_COUNT]}]
file mkdir $report_dir
set base $report_dir/[string tolower $corner]_$mode
set problems $parasitic_problems
sta::worst_slack_cmd max
puts "timing updated ([elapsed])"

# Data pins of the blocks
set crossing_pins {}
if {$blocks ne ""} {
    set block_clock_pin [require BLOCK_CLOCK_PIN]
    foreach block $blocks {
        foreach pin [get_pins $block/*] {
            if {[get_full_name $pin] ne "$block/$block_clock_pin"} {
                lappend crossing_pins $pin
            }
        }
    }
}

proc describe {end} {
    return [format "%.1f ps from %s to %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Worst path's slack and ends
# We ask for three paths per endpoint and keep the worst, as in the boundary
# check.
proc worst_path {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -endpoint_path_count 3 -group_path_count 10 \
        -sort_by_slack {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [describe $end]]
        }
    }
    return $worst
}

# Failing endpoints across block pins, each counted once at its worst. The
# search stops at crossing_cap paths, and TNS then covers only the endpoints
# found.
set crossing_cap [expr {[optional FLAT_CROSSING_CAP] eq "" ? 20000 : [optional FLAT_CROSSING_CAP]}]
proc crossing_failures {side} {
    set ends [find_timing_paths -path_delay $side -through $::crossing_pins -slack_max 0 \
        -endpoint_path_count 3 -group_path_count $::crossing_cap -sort_by_slack]
    set worst {}
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    set total 0.0
    dict for {name slack} $worst {
        set total [expr {$total + $slack}]
    }
    return [list $total [dict size $worst] [expr {[llength $ends] >= $::crossing_cap}]]
}

# Worst paths by check
foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
        -fields {slew cap input_pins} -digits 1 > $base.$check.rpt
    set vertex [sta::worst_slack_vertex $side]
    if {$vertex eq "NULL" || $vertex eq ""} {
        fail "no $check paths in $design"
    }
    set path [worst_path $side -to [$vertex pin]]
    if {$path eq ""} {
        fail "no $check path to [get_full_name [$vertex pin]]"
    }
    report_checks -path_delay $side -to [$vertex pin] -endpoint_path_count 3 \
        -fields {slew cap input_pins} -digits 1 >> $base.$check.rpt
    set worst [sta::worst_slack -$side]
    puts [format "%-5s all paths:         WNS %8.1f ps, TNS %10.1f ps, %d endpoints failing; worst %s" \
        $check $worst [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side] [lindex $path 1]]
    if {$worst < 0} {
        lappend problems [format "%s WNS %.1f ps at %s in %s" $check $worst $corner $mode]
    }

    # Paths across block pins
    if {$crossing_pins ne ""} {
        report_checks -path_delay $side -through $crossing_pins -group_path_count $path_count \
            -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1 > $base.${check}_crossing.rpt
        set path [worst_path $side -through $crossing_pins]
        if {$path eq ""} {
            fail "no $check paths cross a block pin"
        }
        lassign [crossing_failures $side] total count capped
        puts [format "%-5s across block pins: WNS %8.1f ps, TNS %10.1f ps, %d endpoints failing%s; worst %s" \
            $check [lindex $path 0] $total $count [expr {$capped ? " (search stopped at the cap)" : ""}] \
            [lindex $path 1]]
    }
}
puts "reports in $base.*.rpt ([elapsed])"


# Overall verdict
foreach problem $problems {
    puts "FAIL: $problem"
}
if {$problems ne ""} {
    exit 1
}
puts "PASS: flat setup and hold of $design at $corner in $mode"
