# Trunk cells clear of the supply straps

# A trunk pin under or beside an M5 strap pair has no free M5 track in its
# window, so the trunk's routing shorts or crowds the strap (run r23). Each
# such cell moves along its row to the nearest clear sites and is held there
# while the other cells are legalized.
proc move_trunk_cells_off_straps {trunk_nets strap_layer clearance max_sites report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDefUnits]
    set clearance [expr {round($clearance * $dbu)}]
    set layer [$tech findLayer $strap_layer]

    # Supply straps
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Trunk pins of each standard cell
    set trunk_pins {}
    foreach net $trunk_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$iterm getBBox]
            dict lappend trunk_pins $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Row spans
    set row_spans {}
    set site_width 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
        set site_width [$row getSpacing]
    }

    # Cells that stay where they are
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [dict exists $trunk_pins $inst]} {
            set box [$inst getBBox]
            dict set held $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Nearest clear sites
    set moved {}
    set stuck {}
    set total_shift 0
    set largest_shift 0
    dict for {inst pins} $trunk_pins {
        if {[trunk_pins_clear $pins 0 $straps $clearance]} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set found ""
        for {set step 1} {$step <= $max_sites && $found eq ""} {incr step} {
            foreach shift [list [expr {-$step * $site_width}] [expr {$step * $site_width}]] {
                set nx0 [expr {$x0 + $shift}]
                set nx1 [expr {$x1 + $shift}]
                set inside 0
                if {[dict exists $row_spans $y0]} {
                    foreach span [dict get $row_spans $y0] {
                        if {$nx0 >= [lindex $span 0] && $nx1 <= [lindex $span 1]} {
                            set inside 1
                        }
                    }
                }
                if {!$inside} {
                    continue
                }
                set free 1
                dict for {other other_box} $held {
                    if {$other eq $inst} {
                        continue
                    }
                    lassign $other_box ox0 oy0 ox1 oy1
                    if {$ox0 < $nx1 && $nx0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
                        set free 0
                        break
                    }
                }
                if {$free && [trunk_pins_clear $pins $shift $straps $clearance]} {
                    set found $shift
                    break
                }
            }
        }
        if {$found eq ""} {
            lappend stuck [$inst getName]
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $found}] $y
        dict set held $inst [list [expr {$x0 + $found}] $y0 [expr {$x1 + $found}] $y1]
        lappend moved $inst
        incr total_shift [expr {abs($found)}]
        set largest_shift [expr {max($largest_shift, abs($found))}]
    }

    # Every trunk cell is held while the others are legalized, so that a
    # clear one is not pushed under a strap.
    set released {}
    foreach inst [dict keys $trunk_pins] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend released $inst
        }
    }
    detailed_placement
    foreach inst $released {
        $inst setPlacementStatus PLACED
    }

    # Pins still too close after legalizing
    set trunk_ids {}
    foreach net $trunk_nets {
        dict set trunk_ids [$net getId] 1
    }
    set left 0
    dict for {inst pins} $trunk_pins {
        set boxes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $trunk_ids [$net getId]]} {
                set box [$iterm getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![trunk_pins_clear $boxes 0 $straps $clearance]} {
            incr left
        }
    }
    set lines [list "trunk cells: [dict size $trunk_pins], moved clear of the $strap_layer straps: [llength $moved]" \
        [format "  shift mean %.3f um, largest %.3f um" \
            [expr {[llength $moved] ? double($total_shift) / [llength $moved] / $dbu : 0}] \
            [expr {double($largest_shift) / $dbu}]] \
        "  no clear site within $max_sites sites: [llength $stuck] [lrange $stuck 0 9]" \
        "  cells with a trunk pin within [expr {double($clearance) / $dbu}] um of a strap after legalizing: $left"]
    set fh [open $report w]
    puts $fh [join $lines "\n"]
    close $fh
    puts [join $lines "\n"]
}

# Pins clear of the straps
proc trunk_pins_clear {pins shift straps clearance} {
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set px0 [expr {$px0 + $shift}]
        set px1 [expr {$px1 + $shift}]
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sy0 < $py1 && $py0 < $sy1 && $px1 + $clearance > $sx0 && $px0 - $clearance < $sx1} {
                return 0
            }
        }
    }
    return 1
}
