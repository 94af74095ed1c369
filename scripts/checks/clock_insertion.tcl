# Flat clock insertion and slew

# Clock-path slew limits
set clock_slew_limits {}
rename sta::set_slew_limit_clk sta::set_slew_limit_clk_kit
proc sta::set_slew_limit_clk {clock transition path min_max slew} {
    if {$path eq "clk" && $min_max eq "max"} {
        set name [sta::get_name $clock]
        if {![dict exists $::clock_slew_limits $name] || $slew < [dict get $::clock_slew_limits $name]} {
            dict set ::clock_slew_limits $name $slew
        }
    }
    sta::set_slew_limit_clk_kit $clock $transition $path $min_max $slew
}

source [file join [file dirname [info script]] flat_design.tcl]

# Clock and limits
set clock_name [require FLAT_CLOCK]
set insertion_limit [require INSERTION_LIMIT_PS]
if {$blocks ne ""} {
    set trunk_limit [require TRUNK_LIMIT_PS]
    set tree_limit [require BLOCK_TREE_LIMIT_PS]
    set block_clock_pin [require BLOCK_CLOCK_PIN]
}
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    fail "the SDC defines no clock $clock_name"
}
set sources [get_property $clock sources]
if {[llength $sources] != 1} {
    fail "clock $clock_name has [llength $sources] source pins, expected one"
}
set source [lindex $sources 0]
sta::worst_slack_cmd max

# Late rising arrival (ps)
proc late_arrival {pin clock} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name kind] && $name eq $clock} {
            if {$kind ne "prop"} {
                fail "clock $clock is ideal at [get_full_name $pin]"
            }
            set time [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    return $latest
}

# Clocks at a pin
proc clocks_at {pin} {
    set found {}
    foreach transition {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> name] && $name ni $found} {
                lappend found $name
            }
        }
        $paths finish
    }
    return $found
}

proc owner {name} {
    foreach block $::blocks {
        if {[string match $block/* $name]} {
            return $block
        }
    }
    return top
}

set problems $parasitic_problems
set origin [late_arrival $source $clock_name]
if {$origin eq ""} {
    fail "no arrival of $clock_name at its source pin [get_full_name $source]"
}

# Clock sinks
set unclocked {}
set inverted {}
set sink_count 0
set sram_count 0
dict set figures top {}
foreach block $blocks {
    dict set figures $block {}
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set arrival [late_arrival $pin $clock_name]
    if {$arrival eq ""} {
        set clocks [clocks_at $pin]
        if {$clocks eq ""} {
            lappend unclocked $name
        } elseif {$clock_name in $clocks} {
            lappend inverted $name
        }
        continue
    }
    incr sink_count
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
        incr sram_count
    }
    dict lappend figures [owner $name] [list [expr {$arrival - $origin}] $name]
}
if {$sink_count == 0} {
    fail "clock $clock_name reaches no flop or SRAM"
}
if {[llength $unclocked] > 0} {
    lappend problems "[llength $unclocked] register clock pins are reached by no clock, for example [lindex $unclocked 0]"
}
if {[llength $inverted] > 0} {
    lappend problems "[llength $inverted] register clock pins see no rising edge of $clock_name, for example [lindex $inverted 0]"
}
puts [format "clock %s from %s: %d sinks, of which %d SRAM clock pins" $clock_name [get_full_name $source] \
    $sink_count $sram_count]

# Pin to sink
set all {}
dict for {part entries} $figures {
    lappend all {*}$entries
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] shortest shortest_pin
lassign [lindex $all end] longest longest_pin
puts [format "insertion, pin to sink: %.1f to %.1f ps, limit %s ps (longest at %s)" \
    $shortest $longest $insertion_limit $longest_pin]
set over 0
foreach entry $all {
    if {[lindex $entry 0] > $insertion_limit} {
        incr over
    }
}
if {$over > 0} {
    lappend problems [format "%d sinks over the insertion limit of %s ps, longest %.1f ps at %s" \
        $over $insertion_limit $longest $longest_pin]
}

# Block trunks and trees
# The boundary is at the block's first cells on its clock net, so the short
# wire from the block pin to them counts in the trunk.
foreach block $blocks {
    set net [get_nets -quiet $block/$block_clock_pin]
    if {$net eq ""} {
        fail "no net $block/$block_clock_pin inside $block"
    }
    set entries {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            set arrival [late_arrival $pin $clock_name]
            if {$arrival eq ""} {
                fail "no arrival of $clock_name at [get_full_name $pin]"
            }
            lappend entries [expr {$arrival - $origin}]
        }
    }
    if {$entries eq ""} {
        fail "the clock net of $block reaches no cell inside it"
    }
    set trunk [tcl::mathfunc::max {*}$entries]
    set boundary [tcl::mathfunc::min {*}$entries]
    set sinks [dict get $figures $block]
    if {$sinks eq ""} {
        fail "clock $clock_name reaches no sink inside $block"
    }
    set times [lmap entry $sinks {lindex $entry 0}]
    set tree_shortest [expr {[tcl::mathfunc::min {*}$times] - $boundary}]
    set tree_longest [expr {[tcl::mathfunc::max {*}$times] - $boundary}]
    puts [format "%-10s trunk %.1f ps (limit %s), tree %.1f to %.1f ps (limit %s), pin to sink %.1f to %.1f ps, %d sinks" \
        $block $trunk $trunk_limit $tree_shortest $tree_longest $tree_limit \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $sinks]]
    if {$trunk > $trunk_limit} {
        lappend problems [format "trunk to %s is %.1f ps, over %s ps" $block $trunk $trunk_limit]
    }
    if {$tree_longest > $tree_limit} {
        lappend problems [format "tree of %s is %.1f ps, over %s ps" $block $tree_longest $tree_limit]
    }
}

# Top-level sinks
if {$blocks ne ""} {
    set own [dict get $figures top]
    if {$own ne ""} {
        set times [lmap entry $own {lindex $entry 0}]
        puts [format "top sinks: %d, pin to sink %.1f to %.1f ps" [llength $own] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

# Clock network slew
set worst_slew 0.0
set worst_slew_pin ""
set slew_over 0
set slew_example ""
set tree_pins 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} {
        continue
    }
    incr tree_pins
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
        fail "no slew at clock network pin [get_full_name $pin]"
    }
    set slew [expr {[sta::time_ui_sta $value] * 1e12}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
    foreach name [clocks_at $pin] {
        if {[dict exists $clock_slew_limits $name] && $slew > [dict get $clock_slew_limits $name] * 1e12} {
            incr slew_over
            set slew_example [format "%s at %.1f ps" [get_full_name $pin] $slew]
        }
    }
}

# Slew against the limits
if {$tree_pins == 0} {
    fail "no clock network pins found"
}
puts [format "clock network: %d pins, worst slew %.1f ps at %s" $tree_pins $worst_slew $worst_slew_pin]
if {[dict size $clock_slew_limits] == 0} {
    puts "clock-path slew: the SDC sets no limit (set_max_transition -clock_path), so none is held"
} else {
    dict for {name limit} $clock_slew_limits {
        puts [format "clock-path slew limit of %s: %.1f ps" $name [expr {$limit * 1e12}]]
    }
    if {$slew_over > 0} {
        lappend problems "$slew_over clock network pins over the clock-path slew limit of the SDC, for example $slew_example"
    }
}

# Overall verdict
puts "measured ([elapsed])"
foreach problem $problems {
    puts "FAIL: $problem"
}
if {$problems ne ""} {
    exit 1
}
puts "PASS: clock insertion and clock-path slew of $design at $corner in $mode"
