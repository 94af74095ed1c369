# Ten neighbouring trunk nets routed below their layers along guides below them
#
# From the routed GOOD_DB, the trunk net with the longest wire and then, one
# at a time, the trunk net with a pin nearest to a pin of those chosen, ten
# in all, lose their wire; the design is routed again globally, the nets'
# guides on the trunk layers move two layers down, and the detailed router
# routes them along them, as it did with net24038 at the top in run r32.
# With the nets' pins this close, a routing of all ten at once with the
# layers below open in every pin window lets a net run below its layers
# through another net's window, as in the trunk repair's last pass on r32's
# top. Writes LOW_DB and LOW_NET (the names of the nets routed below).

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/route.tcl
source $flow_dir/scripts/trunk_layer_procs.tcl

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_layers [lmap name $clock_layers {$tech findLayer $name}]
set bottom_level [tcl::mathfunc::min {*}[lmap layer $trunk_layers {$layer getRoutingLevel}]]
set bottom [$tech findRoutingLayer $bottom_level]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set reach [expr {max([lindex $grid_x 1] - [lindex $grid_x 0], [lindex $grid_y 1] - [lindex $grid_y 0])}]

# Longest trunk net, by the length of its wire
proc wire_length {wire} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            }
        }
    }
    return $length
}
set chosen ""
set longest 0
foreach net [clock_trunk_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set length [wire_length $wire]
    if {$length > $longest} {
        set chosen $net
        set longest $length
    }
}
if {$chosen eq ""} {
    utl::error FLW 147 "no routed trunk net in $::env(GOOD_DB)"
}
puts "trunk layers case: [$chosen getName], [expr {$longest / double([$block getDefUnits])}] um of wire"

# Trunk nets with a pin nearest to a pin of those chosen
proc box_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {$dx + $dy}]
}
set cluster_size 10
set chosen_nets [list $chosen]
while {[llength $chosen_nets] < $cluster_size} {
    set next ""
    set nearest ""
    foreach net [clock_trunk_nets $block] {
        if {$net in $chosen_nets || [$net getWire] eq "NULL"} {
            continue
        }
        foreach pin [net_pin_boxes $net] {
            foreach own_net $chosen_nets {
                foreach own [net_pin_boxes $own_net] {
                    set distance [box_distance $pin $own]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                        set next $net
                    }
                }
            }
        }
    }
    if {$next eq ""} {
        utl::error FLW 149 "only [llength $chosen_nets] routed trunk nets in $::env(GOOD_DB)"
    }
    puts "trunk layers case: [$next getName], a pin [expr {$nearest / double([$block getDefUnits])}] um from one of those chosen"
    lappend chosen_nets $next
}

set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach net $chosen_nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -allow_congestion

# Guides on the trunk layers moved two layers down
foreach chosen $chosen_nets {
set guides {}
foreach guide [$chosen getGuides] {
    set layers {}
    foreach layer [list [$guide getLayer] [$guide getViaLayer]] {
        set level [$layer getRoutingLevel]
        lappend layers [$tech findRoutingLayer [expr {$level >= $bottom_level ? $level - 2 : $level}]]
    }
    set box [$guide getBox]
    lappend guides [list {*}$layers [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
}
set moved {}
foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 connected
    set key [list [$layer getName] [$via getName] $x0 $y0 $x1 $y1]
    if {[dict exists $moved $key]} {
        continue
    }
    dict set moved $key 1
    set created [odb::dbGuide_create $chosen $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $created setIsConnectedToTerm $connected
}
}
detailed_route -output_drc $report_dir/trunk_layers_low_drc.rpt -droute_end_iter 8 -verbose 1

# A net that the router kept on its layers along the lowered guides stays
# rerouted in the database but is left out of the case's list. The case
# needs one low net at least; whether the low nets still show the fault is
# judged by run.sh, which fails when the rules check passes on the low
# database or the ECO's trunk repair already mends it.
set names {}
set kept {}
foreach net $chosen_nets {
    set count [llength [trunk_below_shapes $net $bottom $reach]]
    if {$count == 0} {
        utl::warn FLW 148 "the detailed router kept [$net getName] on its layers along the lowered guides; it is left out of the case"
        lappend kept [$net getName]
        continue
    }
    puts "trunk layers case: [$net getName] has $count segments below [$bottom getName] beyond a pin's reach"
    lappend names [$net getName]
}
if {[llength $names] == 0} {
    utl::error FLW 150 "the detailed router kept all [llength $chosen_nets] nets on their layers, so the case has no low net"
}
puts "trunk layers case: [llength $names] of [llength $chosen_nets] nets routed below their layers, [llength $kept] kept on them[expr {[llength $kept] ? " ([join $kept {, }])" : ""}]"
write_db $::env(LOW_DB)
set fh [open $::env(LOW_NET) w]
puts $fh [join $names " and "]
close $fh
