# Boundary figures of the read-back

# Command checked for warnings
proc checked {allowed args} {
    if {[info commands utl::teeStringBegin] ne ""} {
        utl::teeStringBegin
        set failed [catch {uplevel 1 $args} message]
        set log [utl::teeStringEnd]
    } else {
        sta::redirect_string_begin
        set failed [catch {uplevel 1 $args} message]
        set log [sta::redirect_string_end]
        puts -nonewline $log
    }
    if {$failed} {
        error "[lindex $args 0]: $message"
    }
    set problems {}
    foreach line [split $log "\n"] {
        if {![regexp -nocase {^\[?(warning|error)} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            lappend problems $line
        }
    }
    if {[llength $problems] > 0} {
        error "[lindex $args 0] gave [llength $problems] warnings, first: [lindex $problems 0]"
    }
    return $log
}

# Port group of a port
proc port_group {name} {
    regsub {\[.*$} $name {} base
    set first [lindex [split $base _] 0]
    regsub {^(req|l2)[0-7]$} $first {\1} first
    return $first
}

proc worst_slack {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.2f $worst]
}

# Worst slacks per group (ps)
proc boundary_figures {} {
    set figures {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict set figures "setup to clock $name" [worst_slack max -to $clock]
        dict set figures "hold to clock $name" [worst_slack min -to $clock]
    }
    set groups {}
    foreach port [all_inputs -no_clocks] {
        dict lappend groups "from [port_group [get_name $port]]" $port
    }
    foreach port [all_outputs] {
        dict lappend groups "to [port_group [get_name $port]]" $port
    }
    foreach key [lsort [dict keys $groups]] {
        set ports [dict get $groups $key]
        set direction [lindex $key 0]
        dict set figures "setup $key" [worst_slack max -$direction $ports]
        dict set figures "hold $key" [worst_slack min -$direction $ports]
    }
    return $figures
}

# Unannotated driver counts
proc annotation_figures {} {
    set log [checked {} report_parasitic_annotation]
    if {![regexp {Found (\d+) unannotated drivers} $log -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
        error "report_parasitic_annotation gave no counts: $log"
    }
    return [dict create "unannotated drivers" $whole "partially unannotated drivers" $partial]
}

proc write_figures {figures file} {
    set fh [open $file w]
    dict for {key value} $figures {
        puts $fh "$key\t$value"
    }
    close $fh
}

# Comparison of two runs' figures
proc compare_figures {reference_file figures tolerance excluded report} {
    set fh [open $reference_file]
    set reference {}
    foreach line [split [string trim [read $fh]] "\n"] {
        lassign [split $line "\t"] key value
        dict set reference $key $value
    }
    close $fh

    set lines [list [format "%-32s %12s %12s %9s" figure reference view difference]]
    set failures 0
    set compared 0
    foreach key [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
        set expected missing
        set seen missing
        if {[dict exists $reference $key]} {
            set expected [dict get $reference $key]
        }
        if {[dict exists $figures $key]} {
            set seen [dict get $figures $key]
        }
        set difference ""
        if {[string is double -strict $expected] && [string is double -strict $seen]} {
            set difference [format %.2f [expr {$seen - $expected}]]
        }
        set verdict ok
        dict for {pattern reason} $excluded {
            if {[regexp $pattern $key]} {
                set verdict "not compared: $reason"
            }
        }
        if {$verdict eq "ok"} {
            incr compared
            if {$difference ne ""} {
                if {abs($difference) > $tolerance} {
                    set verdict FAIL
                }
            } elseif {$expected ne $seen || $expected eq "missing"} {
                set verdict FAIL
            }
        }
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend lines [format "%-32s %12s %12s %9s %s" $key $expected $seen $difference $verdict]
    }
    lappend lines "tolerance $tolerance, $compared figures compared, $failures outside it"
    set fh [open $report w]
    puts $fh [join $lines "\n"]
    close $fh
    puts [join $lines "\n"]
    return $failures
}

# Port constraints for a timing view
# Budgets count from the clock pin, because the view has no internal
# register. The derate stays, because the view's delay arcs are nominal
# while its input checks have it built in.
proc write_boundary_constraints {source target} {
    set fh [open $source]
    set text [read $fh]
    close $fh
    regsub -all {\\\n\s*} $text { } text
    set kept {}
    foreach line [split $text "\n"] {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design\s} $line]
            || [regexp {get_(pins|cells|nets)} $line]} {
            continue
        }
        lappend kept $line
    }
    set fh [open $target w]
    puts $fh [join $kept "\n"]
    close $fh
}

# Block SPEF under a wrapper
# Every name goes under the instance except the port nets, which become the
# wrapper's nets.
proc wrapper_parasitics {source target design instance} {
    set ports {}
    set fh [open $source]
    set section ""
    while {[gets $fh line] >= 0} {
        if {[regexp {^\*(PORTS|D_NET|NAME_MAP|POWER_NETS|GROUND_NETS)\M} $line -> section]} {
            if {$section eq "D_NET"} {
                break
            }
            continue
        }
        if {$section eq "PORTS" && [regexp {^(\S+)\s+[IOB]\M} $line -> port]} {
            dict set ports $port 1
        }
    }
    close $fh
    if {[dict size $ports] == 0} {
        error "$source names no ports"
    }

    set in [open $source]
    set out [open $target w]
    set section ""
    set renamed 0
    set design_line 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*DESIGN\s} $line]} {
            set line "*DESIGN \"${design}_wrapper\""
            set design_line 1
        } elseif {[regexp {^\*([A-Z_]+)} $line -> section] && $section eq "D_NET"} {
            puts $out $line
            fcopy $in $out
            break
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            if {![dict exists $ports $name]} {
                set line "$index $instance/$name"
            }
            incr renamed
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$design_line || $renamed == 0} {
        error "$source has no design line or no name map"
    }
}

# Pins of a library cell that begin or end a timing arc
proc pins_with_arcs {lib_cell} {
    set pins [dict create]
    foreach arc_set [[get_lib_cells $lib_cell] timing_arc_sets] {
        foreach port [list [$arc_set from] [$arc_set to]] {
            if {$port ne "NULL"} {
                dict set pins [$port bus_name] 1
            }
        }
    }
    return [dict keys $pins]
}
