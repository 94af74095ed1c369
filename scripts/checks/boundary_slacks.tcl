# Slacks across block pins

# Reference registers
# The port budgets count from the register nearest the mean clock arrival.
# Flat, the blocks' registers count towards that mean, so the two sessions
# picked registers 14.8 ps apart (run r23). The view session writes its
# registers to BOUNDARY_REFERENCES, and the flat session's at_mean_arrival
# returns them.
set session [expr {[info exists ::env(BOUNDARY_SESSION)] ? $::env(BOUNDARY_SESSION) : ""}]
set references_file [expr {[info exists ::env(BOUNDARY_REFERENCES)] ? $::env(BOUNDARY_REFERENCES) : ""}]
if {$references_file eq ""} {
    puts "FAIL: BOUNDARY_REFERENCES is not set"
    exit 1
}

# Reference register per clock
proc boundary_reference {clock} {
    set name [get_name [get_clocks $clock]]
    if {![dict exists $::boundary_references $name]} {
        error "the view session picked no reference register for clock $name"
    }
    set label [dict get $::boundary_references $name]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $label]]
    if {[llength $pin] != 1} {
        error "reference register pin $label of clock $name matches [llength $pin] pins"
    }
    set ::clock_arrival::chosen($name,$label) $pin
    return [list -clock $name -reference_pin $pin]
}

# Reference registers after sdc.tcl
proc boundary_after_source {command code result op} {
    if {[file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::at_mean_arrival] ne ""} {
        rename ::at_mean_arrival {}
        interp alias {} ::at_mean_arrival {} boundary_reference
        incr ::boundary_replaced
    }
}

# Flat or view session
if {$session eq "flat"} {
    if {![file exists $references_file]} {
        puts "FAIL: no reference registers from the view session in $references_file"
        exit 1
    }
    set boundary_references {}
    set handle [open $references_file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} {
            dict set boundary_references [lindex $line 0] [lindex $line 1]
        }
    }
    close $handle
    set boundary_replaced 0
    trace add execution source leave boundary_after_source
    source [file join [file dirname [info script]] flat_design.tcl]
    trace remove execution source leave boundary_after_source
    if {$boundary_replaced == 0} {
        fail "the SDC sourced no sdc.tcl, so the view session's reference registers were not taken"
    }
    dict for {clock label} $boundary_references {
        if {![info exists ::clock_arrival::chosen($clock,$label)]} {
            fail "the flat session took no reference register $label for clock $clock"
        }
    }
    foreach key [array names ::clock_arrival::chosen] {
        regexp {^([^,]+),(.*)$} $key -> clock label
        if {![dict exists $boundary_references $clock] || [dict get $boundary_references $clock] ne $label} {
            fail "the flat session took $label for clock $clock, not the view session's register"
        }
    }
    puts "reference registers of the view session: $boundary_references"
} elseif {$session eq "view"} {
    file delete $references_file
    source [file join [file dirname [info script]] view_design.tcl]
    if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
        fail "the SDC picked no reference register"
    }
    set handle [open $references_file w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock label
        puts $handle [list $clock $label]
    }
    close $handle
    puts "reference registers: [array get ::clock_arrival::chosen]"
} else {
    puts "FAIL: BOUNDARY_SESSION is '$session', neither flat nor view"
    exit 1
}

# Session inputs and timing
set output [require BOUNDARY_SLACKS]
set block_clock_pin [require BLOCK_CLOCK_PIN]
set path_cap [expr {[optional BOUNDARY_PATH_CAP] eq "" ? 200000 : [optional BOUNDARY_PATH_CAP]}]
if {$blocks eq ""} {
    fail "no block instances named"
}
foreach problem $parasitic_problems {
    fail $problem
}
sta::worst_slack_cmd max
puts "timing updated ([elapsed])"

# Data pins of the blocks
set crossing_pins {}
set block_pin_names {}
foreach block $blocks {
    foreach pin [get_pins $block/*] {
        set name [get_full_name $pin]
        if {$name ne "$block/$block_clock_pin"} {
            lappend crossing_pins $pin
            dict set block_pin_names $name 1
        }
    }
}
if {$crossing_pins eq ""} {
    fail "the blocks have no data pins"
}

# An endpoint inside a block exists only flat. On a view the same paths end
# at the block pin, so a flat path is filed under the pin where it last
# entered the block.
proc endpoint_key {end} {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $::block_pin_names $name]} {
        return $name
    }
    set block ""
    foreach candidate $::blocks {
        if {[string match $candidate/* $name]} {
            set block $candidate
        }
    }
    if {$block eq ""} {
        return $name
    }
    set points [get_property $end points]
    for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
        set previous [get_full_name [get_property [lindex $points [expr {$i - 1}]] pin]]
        if {![string match $block/* $previous]} {
            set entry [get_property [lindex $points $i] pin]
            set net [get_nets -quiet -of_objects $entry]
            if {$net ne "" && [dict exists $::block_pin_names [get_full_name $net]]} {
                return [get_full_name $net]
            }
            fail "path to $name enters $block at [get_full_name $entry], on no net named after a block pin"
        }
    }
    fail "path to $name does not enter $block"
}

# One path per endpoint can give the clock path and leave out a worse
# set_max_delay path, so we ask for three and keep the worst. Each path is
# read at once, because the next search frees it.
set slacks {}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $crossing_pins -endpoint_path_count 3 \
        -group_path_count $path_cap -sort_by_slack]
    if {[llength $ends] >= $path_cap} {
        fail "the $side search stopped at $path_cap paths, so some endpoints were not read"
    }
    if {$ends eq ""} {
        fail "no $side paths cross a block pin"
    }
    foreach end $ends {
        set key [endpoint_key $end]
        set slack [get_property $end slack]
        if {![dict exists $slacks $key $side] || $slack < [dict get $slacks $key $side]} {
            dict set slacks $key $side $slack
        }
    }
    puts "$side: [llength $ends] paths across block pins ([elapsed])"
}

# Slack file
set handle [open $output w]
foreach key [lsort [dict keys $slacks]] {
    set line $key
    foreach side {max min} {
        if {[dict exists $slacks $key $side]} {
            append line [format " %.2f" [dict get $slacks $key $side]]
        } else {
            append line " -"
        }
    }
    puts $handle $line
}
close $handle
puts "[dict size $slacks] endpoints written to $output ([elapsed])"
