# Trial s10: detailed routing of the top with the clean trunk nets held as special wires (run from the project root; see runs/s10_trunk_held_route.rst)
source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/scripts/trunk_route.tcl

# Same tracing as clock_trunk_nets in flow/scripts/trunk_hold.tcl, which
# defines it inside its stage script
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
        if {[dict exists $traced [$net getId]]} { continue }
        dict set traced [$net getId] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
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
        if {!$leaf} { lappend trunk_nets $net }
    }
    return $trunk_nets
}

read_physical_views
read_def $::env(HELD_INPUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set connected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { incr connected }
    }
}
set fh [open $::env(HELD_COUNTS) w]
puts $fh [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] $connected]
close $fh

# Nets that a real violation of the trunk's own routing names
set trunk_bottom [$tech findLayer [lindex $clock_layers 0]]
set bottom [[$tech findLayer $signal_bottom_layer] getRoutingLevel]
set lower_layers {}
for {set level $bottom} {$level < [$trunk_bottom getRoutingLevel]} {incr level} {
    lappend lower_layers [[$tech findRoutingLayer $level] getName]
}
set fh [open $::env(HELD_TRUNK_DRC)]
set text [read $fh]
close $fh
set dirty {}
foreach entry [lrange [split [string map {"violation type:" "\u0001"} $text] "\u0001"] 1 end] {
    regexp {srcs:([^\n]*)} $entry -> sources
    regexp {on Layer (\S+)} $entry -> layer
    set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
    set others [regexp -all -inline {(?:inst|pin|term):\S*} $sources]
    if {$layer in $lower_layers && [string match *obstruction:* $sources] && [llength $nets] <= 1 && [llength $others] == 0} {
        continue
    }
    foreach source $nets {
        dict set dirty [string map {\\ {}} [string range $source 4 end]] 1
    }
}

set trunk_nets [clock_trunk_nets $block]
set held {}
set skipped 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL" || [dict exists $dirty [string map {\\ {}} [$net getName]]]} {
        # left to the router, routed afresh
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr skipped
        continue
    }
    lappend held $net
}
puts "held route: [llength $trunk_nets] trunk nets, [llength $held] held, $skipped left to the router"
set fh [open $::env(HELD_LIST) w]
foreach net $held { puts $fh [$net getName] }
close $fh

set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set held_shapes 0
foreach net $held {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        while {[$wire_paths getNextShape $wire_shape]} {
            set shape [$wire_shape cget -shape]
            if {[$shape isVia]} {
                set point [$wire_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}
puts "held route: $held_shapes shapes held as special wires"

set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Reserved tracks off while global routing plans, as in the flow's stage
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend reserved_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
global_route -allow_congestion -congestion_iterations $congestion_iterations
foreach box $reserved_boxes {
    odb::dbObstruction_create $block {*}$box
}
puts "held route: [llength $reserved_boxes] reserved boxes restored"
detailed_route -output_drc $::env(HELD_DRC_REPORT) -droute_end_iter $::env(HELD_ITER) -verbose 1
write_def $::env(HELD_OUTPUT_DEF)

set fh [open $::env(HELD_SPLICE_LIST) w]
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
    puts $fh [$net getName]
    incr count
}
close $fh
puts "held route: $count routed nets to splice"
