# Global routing on M2 to M6, the clock trunk on its own layers, repair with
# the routes' parasitics, congestion of the final routes, and the clock
# trunk routed in detail ahead of the other nets

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/cts.tcl
source $flow_dir/config/route.tcl

set ::clock_tree_built 1
read_corner_views
read_db $build_dir/9_cts.odb
read_constraints
apply_rules

# Trunk nets stay on the trunk layers; the reserved M6 tracks are
# obstructions from the rules stage, so they stay blocked here
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_tree 10_grt_before_repair

# Repair, then route again from scratch. The incremental router stopped on
# an edge usage of 65533 (GRT-0228) after repair, an underflow.
repair_design -max_utilization 80
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $max_buffer_percent
detailed_placement
check_placement -verbose -report_file_name $report_dir/10_check_placement.txt
global_connect
check_supply_pins

utl::teeStringBegin
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/10_congestion_markers.rpt
set log [utl::teeStringEnd]

# ASAP7 has no antenna rules, so the check is kept only to show that
check_antennas -report_file $report_dir/10_antenna.txt

# Congestion table and overflow
set table {}
set overflow 0
set inside 0
foreach line [split $log "\n"] {
    if {[string match "*Layer*Resource*Demand*" $line]} {
        set inside 1
    }
    if {$inside} {
        lappend table $line
        if {[regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> total_overflow]} {
            set overflow $total_overflow
            set inside 0
        }
    }
}
set fh [open $report_dir/10_grt.txt w]
puts $fh [join $table "\n"]
puts $fh "overflow $overflow"
close $fh

estimate_parasitics -global_routing
report_clock_tree 10_grt

# Clock trunk routed in detail, alone. The detailed router takes guides
# only as a soft cost and no layer range per net, so with every net at once
# it links a trunk to a nearby pin on M2 to M4 rather than climb to M5 and
# M6. While the trunk is routed, M2 to M4 are blocked outside a window
# around each trunk pin, and the other nets are set aside as special nets
# without their guides. It runs here and not in the detailed routing stage
# because the router keeps its view of the nets within one session.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set radius [expr {round($trunk_window * $dbu)}]
set trunk_nets {}
set other_nets {}
set guides {}
set pins {}
set windows {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $clock_rule} {
        lappend trunk_nets $net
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

# Blocked area: the die less the windows, cut into horizontal bands
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set blocked {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    if {$y0 < [$die yMin] || $y1 > [$die yMax]} {
        continue
    }
    set spans {}
    foreach window $windows {
        if {[lindex $window 1] <= $y0 && [lindex $window 3] >= $y1} {
            lappend spans [list [lindex $window 0] [lindex $window 2]]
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

# Where two windows overlap, a strip midway between their pins keeps them
# apart, since a wire that crosses from one to the other is not pin access
set strip [expr {round($trunk_window_strip * $dbu)}]
set count [llength $pins]
for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $pins $first] ax0 ay0 ax1 ay1
    lassign [lindex $windows $first] wx0 wy0 wx1 wy1
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        lassign [lindex $windows $second] vx0 vy0 vx1 vy1
        if {$vx0 >= $wx1 || $wx0 >= $vx1 || $vy0 >= $wy1 || $wy0 >= $vy1} {
            continue
        }
        lassign [lindex $pins $second] bx0 by0 bx1 by1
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

set bottom [[$tech findLayer $signal_bottom_layer] getRoutingLevel]
set top [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
set obstructions {}
for {set level $bottom} {$level < $top} {incr level} {
    set layer [$tech findRoutingLayer $level]
    foreach box $blocked {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
}
puts "clock trunk: [llength $trunk_nets] nets, [llength $windows] pin windows,\
[llength $blocked] blocked boxes on each of [expr {$top - $bottom}] layers"

detailed_route -output_drc $report_dir/10_drc_trunk.rpt \
    -droute_end_iter $trunk_route_iterations -verbose 1

# Everything back; the detailed routing stage routes the other nets
# around the trunk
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


save_checkpoint 10_grt

if {$overflow > 0} {
    utl::error FLW 70 "global routing overflow of $overflow, see $report_dir/10_congestion_markers.rpt"
}
