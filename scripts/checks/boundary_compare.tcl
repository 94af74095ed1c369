# Boundary slack comparison (tclsh)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc usage {} {
    fail "usage: boundary_compare.tcl LABEL VIEW_SLACKS FLAT_SLACKS TOLERANCE_PS \[LIST_COUNT\]"
}

if {[llength $argv] < 4 || [llength $argv] > 5} {
    usage
}
lassign $argv label view_file flat_file tolerance list_count
if {![string is double -strict $tolerance] || $tolerance < 0} {
    usage
}
if {$list_count eq ""} {
    set list_count 10
}

# Slack files
proc read_slacks {path} {
    if {![file isfile $path]} {
        fail "no slack file $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set slacks {}
    set number 0
    foreach line $lines {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 3} {
            fail "$path line $number is not 'endpoint setup hold': $line"
        }
        lassign $fields endpoint setup hold
        foreach value [list $setup $hold] {
            if {$value ne "-" && ![string is double -strict $value]} {
                fail "$path line $number has a slack that is no number: $line"
            }
        }
        if {[dict exists $slacks $endpoint]} {
            fail "$path names $endpoint twice"
        }
        dict set slacks $endpoint [list $setup $hold]
    }
    if {[dict size $slacks] == 0} {
        fail "$path holds no endpoints"
    }
    return $slacks
}

set view [read_slacks $view_file]
set flat [read_slacks $flat_file]
set problems {}

# One-sided endpoints
set one_side {}
foreach endpoint [lsort -unique [concat [dict keys $view] [dict keys $flat]]] {
    foreach index {0 1} check {setup hold} {
        set in_view [expr {[dict exists $view $endpoint] && [lindex [dict get $view $endpoint] $index] ne "-"}]
        set in_flat [expr {[dict exists $flat $endpoint] && [lindex [dict get $flat $endpoint] $index] ne "-"}]
        if {$in_view != $in_flat} {
            lappend one_side "$check at $endpoint ([expr {$in_view ? "views" : "flat"}] only)"
        }
    }
}
if {$one_side ne ""} {
    puts "$label: [llength $one_side] paths found in one session only, first: [lindex $one_side 0]"
    lappend problems "$label: [llength $one_side] paths across block pins found in one session only"
}

# Differences, views minus flat
set compared 0
foreach index {0 1} check {setup hold} {
    set differences {}
    set misses {}
    foreach endpoint [dict keys $view] {
        if {![dict exists $flat $endpoint]} {
            continue
        }
        set view_slack [lindex [dict get $view $endpoint] $index]
        set flat_slack [lindex [dict get $flat $endpoint] $index]
        if {$view_slack eq "-" || $flat_slack eq "-"} {
            continue
        }
        set difference [expr {$view_slack - $flat_slack}]
        lappend differences [list [expr {abs($difference)}] $difference $endpoint $view_slack $flat_slack]
        if {$flat_slack < 0 && $view_slack >= 0} {
            lappend misses [list $flat_slack $endpoint $view_slack]
        }
    }
    if {$differences eq ""} {
        fail "$label: no $check slack to compare"
    }
    set compared [expr {max($compared, [llength $differences])}]

    set ranked [lsort -real -decreasing -index 0 $differences]
    set over {}
    set optimistic 0
    foreach item $ranked {
        lassign $item size difference
        if {$size > $tolerance} {
            lappend over $item
            if {$difference > 0} {
                incr optimistic
            }
        }
    }
    lassign [lindex $ranked 0] size worst endpoint view_slack flat_slack
    puts [format "%s %-5s %d endpoints compared, worst difference %+.1f ps at %s (views %.1f, flat %.1f), %d over %.1f ps (%d of them optimistic on the views)" \
        $label $check [llength $differences] $worst $endpoint $view_slack $flat_slack [llength $over] $tolerance $optimistic]
    foreach item [lrange $ranked 0 [expr {min([llength $over], $list_count) - 1}]] {
        lassign $item size difference name view_listed flat_listed
        puts [format "    %+7.1f ps  views %7.1f  flat %7.1f  %s" $difference $view_listed $flat_listed $name]
    }
    if {[llength $over] > 0} {
        lappend problems [format "%s %s: %d endpoints differ by more than %.1f ps, worst %+.1f ps at %s" \
            $label $check [llength $over] $tolerance $worst $endpoint]
    }

    # Optimistic misses
    foreach item [lsort -real -index 0 $misses] {
        lassign $item flat_listed name view_listed
        puts [format "%s %-5s fails flat and passes on the views: %s, flat %.1f ps, views %.1f ps" \
            $label $check $name $flat_listed $view_listed]
    }
}

foreach problem $problems {
    puts "FAIL: $problem"
}
if {$problems ne ""} {
    exit 1
}
puts "PASS: $label: $compared endpoints across block pins agree within $tolerance ps"
