# Procedures of the trunk layer stage (12_trunk_layers)
#
# clock_trunk_nets and the test for wire below the trunk's layers repeat
# those of trunk_hold.tcl, which the ECO stage of both levels reads; sharing
# them would make both levels' ECO stages run again.

proc read_name_set {path} {
    set names {}
    if {[file exists $path]} {
        set fh [open $path]
        foreach name [split [read $fh] "\n"] {
            set name [string trim $name]
            if {$name ne ""} {
                dict set names $name 1
            }
        }
        close $fh
    }
    return $names
}

proc write_lines {path lines} {
    set fh [open $path w]
    foreach line $lines {
        puts $fh $line
    }
    close $fh
}

# Clock nets traced from the clock ports that drive no register pin
proc clock_trunk_nets {block} {
    set pending {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
            lappend pending $net
        }
    }
    set traced {}
    set trunk_nets {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $traced [$net getId]]} {
            continue
        }
        dict set traced [$net getId] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([[$iterm getMTerm] getSigType] eq "CLOCK" &&
                                      ![string match ICG* [$master getName]])} {
                set leaf 1
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {!$leaf} {
            lappend trunk_nets $net
        }
    }
    return $trunk_nets
}

# One global-routing cell, the pin access reach of the rules check
proc gcell_reach {block} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 130 "no global-routing grid"
    }
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    return [expr {max([lindex $grid_x 1] - [lindex $grid_x 0], [lindex $grid_y 1] - [lindex $grid_y 0])}]
}

# Pin boxes of a net, ports included
proc net_pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $pins
}

# Wire shapes below the trunk's bottom layer beyond reach of the net's pins
proc trunk_below_shapes {net bottom reach} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set pins [net_pin_boxes $net]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= [$bottom getRoutingLevel]} {
                continue
            }
            set access 0
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {[$shape xMin] >= $px0 - $reach && [$shape yMin] >= $py0 - $reach &&
                    [$shape xMax] <= $px1 + $reach && [$shape yMax] <= $py1 + $reach} {
                    set access 1
                    break
                }
            }
            if {!$access} {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# A net's wiring made special wires, so that the router holds it
proc hold_as_special {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# Windows round the pins of the nets
proc pin_windows {nets radius} {
    set windows {}
    foreach net $nets {
        foreach pin [net_pin_boxes $net] {
            lassign $pin x0 y0 x1 y1
            lappend windows [list [expr {$x0 - $radius}] [expr {$y0 - $radius}] \
                [expr {$x1 + $radius}] [expr {$y1 + $radius}]]
        }
    }
    return $windows
}

proc boxes_near {a b distance} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 + $distance && $bx0 <= $ax1 + $distance &&
                  $ay0 <= $by1 + $distance && $by0 <= $ay1 + $distance}]
}

# Bounding box of a net's pins
proc pins_box {net} {
    set pins [net_pin_boxes $net]
    lassign [lindex $pins 0] x0 y0 x1 y1
    foreach pin $pins {
        set x0 [expr {min($x0, [lindex $pin 0])}]
        set y0 [expr {min($y0, [lindex $pin 1])}]
        set x1 [expr {max($x1, [lindex $pin 2])}]
        set y1 [expr {max($y1, [lindex $pin 3])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Groups of nets in which no net's pin window lies near another net's pins
# box: greedy, in the given order
proc apart_groups {nets radius spacing} {
    set groups {}
    foreach net $nets {
        set windows [pin_windows [list $net] $radius]
        set box [pins_box $net]
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set conflict 0
            foreach other [lindex $groups $index] {
                set other_box [pins_box $other]
                foreach window $windows {
                    if {[boxes_near $window $other_box $spacing]} {
                        set conflict 1
                        break
                    }
                }
                if {!$conflict} {
                    foreach window [pin_windows [list $other] $radius] {
                        if {[boxes_near $window $box $spacing]} {
                            set conflict 1
                            break
                        }
                    }
                }
                if {$conflict} {
                    break
                }
            }
            if {!$conflict} {
                lset groups $index [concat [lindex $groups $index] [list $net]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $net]
        }
    }
    return $groups
}

# Violations of a hold session's report: a marker on a lower layer between
# one net and the blocked boxes alone is spacing to a box that is gone once
# the boxes are removed; every other marker is real.
proc route_violations {report lower_layers names} {
    if {![file exists $report]} {
        utl::error FLW 131 "the detailed router wrote no violation report $report"
    }
    set lower_names {}
    foreach layer $lower_layers {
        lappend lower_names [$layer getName]
    }
    set fh [open $report]
    set text [read $fh]
    close $fh
    set real 0
    set windows_only 0
    set violating {}
    foreach entry [lrange [split [string map {"violation type:" "\u0001"} $text] "\u0001"] 1 end] {
        if {![regexp {srcs:([^\n]*)} $entry -> sources] || ![regexp {on Layer (\S+)} $entry -> layer]} {
            utl::error FLW 132 "unreadable violation in $report: $entry"
        }
        set nets [regexp -all -inline {net:\S+} $sources]
        set others [regexp -all -inline {(?:inst|pin|term):\S*} $sources]
        if {$layer in $lower_names && [string match *obstruction:* $sources] &&
            [llength [lsort -unique $nets]] <= 1 && [llength $others] == 0} {
            incr windows_only
            continue
        }
        incr real
        foreach source $nets {
            set name [string range $source 4 end]
            if {[dict exists $names $name]} {
                dict set violating $name 1
            }
        }
    }
    return [list $real $windows_only $violating]
}
