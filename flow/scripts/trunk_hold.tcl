# Trunk nets routed again

# The detailed router crashed on nets held as special nets in a session read
# from the database (run r19), so this scratch session reads the DEF.
# trunk_splice.py puts the new trunk routing back into the DEF.

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/trunk_repair.tcl
source $flow_dir/scripts/trunk_route.tcl

# Trunk nets
# These are traced as in the rules check, which keeps a separate copy so
# that it shares no code with the flow.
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

# Trunk wire below its layers
proc trunk_wire_below {net bottom reach} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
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
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set count 0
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
                incr count
            }
        }
    }
    return $count
}

set input $::env(TRUNK_INPUT_DEF)
set output $::env(TRUNK_OUTPUT_DEF)
set net_list $::env(TRUNK_NET_LIST)
read_physical_views
read_def $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Design counts
set connected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            incr connected
        }
    }
}
set fh [open $::env(TRUNK_COUNTS) w]
puts $fh [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] $connected]
close $fh

# Trunk nets to route again
set trunk_nets [clock_trunk_nets $block]
set fh [open $::env(TRUNK_ALL_NETS) w]
foreach net $trunk_nets {
    puts $fh [$net getName]
}
close $fh
set trunk_bottom [$tech findLayer [lindex $clock_layers 0]]
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set reach [expr {max([lindex $grid_x 1] - [lindex $grid_x 0], [lindex $grid_y 1] - [lindex $grid_y 0])}]

# Nets kept from earlier passes
set kept {}
if {[file exists $::env(TRUNK_KEPT)]} {
    set fh [open $::env(TRUNK_KEPT)]
    foreach name [split [read $fh] "\n"] {
        if {$name ne ""} {
            dict set kept $name 1
        }
    }
    close $fh
}

# Nets with wire below
set rerouted {}
foreach net $trunk_nets {
    if {[trunk_wire_below $net $trunk_bottom $reach] > 0 && ![dict exists $kept [$net getName]]} {
        lappend rerouted $net
    }
}
set fh [open $net_list w]
foreach net $rerouted {
    puts $fh [$net getName]
}
close $fh
puts "clock trunk: [llength $trunk_nets] nets, [llength $rerouted] with wire below\
[$trunk_bottom getName] beyond [expr {$reach / double([$block getDefUnits])}] um of a pin"
if {[llength $rerouted] == 0} {
    write_def $output
    exit
}

# Held nets as special wires
set rerouted_names {}
foreach net $rerouted {
    dict set rerouted_names [$net getName] 1
    odb::dbWire_destroy [$net getWire]
}
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted_names [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $wire_paths begin $wire
        while {[$wire_paths getNextPath $wire_path]} {
            while {[$wire_paths getNextShape $wire_shape]} {
                set shape [$wire_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$wire_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held: $held nets, $held_shapes shapes as special wires"

# Guides for the rerouted nets
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
global_route -allow_congestion

# Lower layers blocked outside the windows
# The blocked boxes count as minimum-width metal for spacing. As wide shapes
# they kept the trunk a wide-metal spacing inside each window's edge (31 of
# 79 violations in a trial on run r22's top).
set dbu [$block getDefUnits]
set radius [expr {round($trunk_repair_window * $dbu)}]
set windows {}
foreach net $rerouted {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
            [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
    }
}
set blocked [outside_windows $block $windows]
set obstructions {}
set bottom [[$tech findLayer $signal_bottom_layer] getRoutingLevel]
for {set level $bottom} {$level < [$trunk_bottom getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    foreach box $blocked {
        set obstruction [odb::dbObstruction_create $block $layer {*}$box]
        $obstruction setEffectiveWidth [$layer getWidth]
        lappend obstructions $obstruction
    }
}
puts "trunk repair: [llength $windows] pin windows, [llength $blocked] blocked boxes on each layer below [$trunk_bottom getName]"

detailed_route -output_drc $::env(TRUNK_DRC_REPORT) -droute_end_iter $trunk_repair_iterations -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Violations left once the blocked boxes are gone. Spacing to a box, or a
# wire across one, is no violation in the level.
set lower_layers {}
for {set level $bottom} {$level < [$trunk_bottom getRoutingLevel]} {incr level} {
    lappend lower_layers [[$tech findRoutingLayer $level] getName]
}
if {![file exists $::env(TRUNK_DRC_REPORT)]} {
    utl::error FLW 121 "the detailed router wrote no violation report"
}
set fh [open $::env(TRUNK_DRC_REPORT)]
set text [read $fh]
close $fh
set real 0
set windows_only 0
set violating {}
foreach entry [lrange [split [string map {"violation type:" "\u0001"} $text] "\u0001"] 1 end] {
    if {![regexp {srcs:([^\n]*)} $entry -> sources] || ![regexp {on Layer (\S+)} $entry -> layer]} {
        utl::error FLW 122 "unreadable violation in $::env(TRUNK_DRC_REPORT): $entry"
    }
    set nets [regexp -all -inline {net:\S+} $sources]
    set others [regexp -all -inline {(?:inst|pin|term):\S*} $sources]
    if {$layer in $lower_layers && [string match *obstruction:* $sources] &&
        [llength [lsort -unique $nets]] <= 1 && [llength $others] == 0} {
        incr windows_only
    } else {
        incr real
        foreach source $nets {
            set name [string range $source 4 end]
            if {[dict exists $rerouted_names $name]} {
                dict set violating $name 1
            }
        }
    }
}
puts "trunk repair: $real routing violations, and $windows_only against the blocked boxes alone"
set fh [open $::env(TRUNK_VIOLATIONS) w]
puts $fh $real
close $fh
set fh [open $::env(TRUNK_VIOLATING) w]
puts -nonewline $fh [join [dict keys $violating] "\n"]
close $fh

# Trunk wire still below
set below 0
foreach net $rerouted {
    incr below [trunk_wire_below $net $trunk_bottom $reach]
}
puts "rerouted trunk nets: [llength $rerouted], segments below [$trunk_bottom getName] beyond a pin's access: $below"
write_def $output
