# Clock trunk routing

# The detailed router treats guides only as a soft cost, so with every net
# at once it links a trunk to nearby pins on the layers below the trunk's.
# The trunk is routed alone, with those layers blocked outside a window
# round each of its pins. This must run in the session that global-routed
# the nets, because the router keeps its view of them only within a session.

proc route_trunk_in_detail {trunk_nets bottom_layer trunk_layer window strip iterations drc_report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDefUnits]
    set radius [expr {round($window * $dbu)}]
    set strip [expr {round($strip * $dbu)}]

    set trunk_ids {}
    foreach net $trunk_nets {
        dict set trunk_ids [$net getId] 1
    }
    set other_nets {}
    set guides {}
    set pins {}
    set windows {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[dict exists $trunk_ids [$net getId]]} {
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend windows [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
                    [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
            }
            continue
        }
        lappend other_nets $net
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        $net setSpecial
    }

    set blocked [outside_windows $block $windows]

    # Where two windows overlap, a strip midway between their pins keeps
    # them apart, because a wire from one to the other is not pin access.
    set order [lsort -integer -index {1 0} [lmap p $pins w $windows {list $p $w}]]
    set count [llength $order]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $order $first] a w
        lassign $a ax0 ay0 ax1 ay1
        lassign $w wx0 wy0 wx1 wy1
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $order $second] b v
            lassign $v vx0 vy0 vx1 vy1
            if {$vx0 >= $wx1} {
                break
            }
            if {$wx0 >= $vx1 || $vy0 >= $wy1 || $wy0 >= $vy1} {
                continue
            }
            lassign $b bx0 by0 bx1 by1
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {max($gap_x, $gap_y) <= 0} {
                continue
            }
            if {$gap_x >= $gap_y} {
                set middle [expr {$bx0 >= $ax1 ? ($ax1 + $bx0) / 2 : ($bx1 + $ax0) / 2}]
                set half [expr {min($strip, $gap_x / 2) / 2}]
                lappend blocked [list [expr {$middle - $half}] [expr {min($wy0, $vy0)}] \
                    [expr {$middle + $half}] [expr {max($wy1, $vy1)}]]
            } else {
                set middle [expr {$by0 >= $ay1 ? ($ay1 + $by0) / 2 : ($by1 + $ay0) / 2}]
                set half [expr {min($strip, $gap_y / 2) / 2}]
                lappend blocked [list [expr {min($wx0, $vx0)}] [expr {$middle - $half}] \
                    [expr {max($wx1, $vx1)}] [expr {$middle + $half}]]
            }
        }
    }

    # Obstructions below the trunk layer
    set bottom [[$tech findLayer $bottom_layer] getRoutingLevel]
    set top [[$tech findLayer $trunk_layer] getRoutingLevel]
    set obstructions {}
    for {set level $bottom} {$level < $top} {incr level} {
        set layer [$tech findRoutingLayer $level]
        foreach box $blocked {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    puts "clock trunk: [llength $trunk_nets] nets, [llength $windows] pin windows,\
[llength $blocked] blocked boxes on each of [expr {$top - $bottom}] layers"

    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1

    # Other nets restored
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    foreach net $other_nets {
        $net clearSpecial
    }
    foreach guide $guides {
        lassign $guide net layer via_layer x0 y0 x1 y1 congested jumper connected
        set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $connected
    }
}

# Die outside the windows
proc outside_windows {block windows} {
    set die [$block getDieArea]
    set edges [list [$die yMin] [$die yMax]]
    foreach box $windows {
        lappend edges [lindex $box 1] [lindex $box 3]
    }
    set edges [lsort -integer -unique $edges]
    set blocked {}
    foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
        if {$y0 < [$die yMin] || $y1 > [$die yMax]} {
            continue
        }
        set spans {}
        foreach box $windows {
            if {[lindex $box 1] <= $y0 && [lindex $box 3] >= $y1} {
                lappend spans [list [lindex $box 0] [lindex $box 2]]
            }
        }
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $x} {
                lappend blocked [list $x $y0 [lindex $span 0] $y1]
            }
            set x [expr {max($x, [lindex $span 1])}]
        }
        if {$x < [$die xMax]} {
            lappend blocked [list $x $y0 [$die xMax] $y1]
        }
    }
    return $blocked
}
