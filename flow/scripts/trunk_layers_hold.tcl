# One routing round of the trunk layer stage (12_trunk_layers)
#
# As in the trunk repair (trunk_hold.tcl), every other net is held as special
# wires in a session read from the DEF, and the layers below the trunk's are
# blocked outside a window round each pin of the nets routed. With all nets
# in one routing, a net may still run below its layers inside another net's
# window: in the trunk repair's last pass on run r32's top, 23 of the 24
# segments below M6 that it left lay in the window of another rerouted net's
# pin. So the first round routes every trunk net with wire below its layers,
# and later rounds, each in a session of its own (a second detailed routing
# in one session kept the first's view of the nets), route again the nets
# that the first left with wire below or with a violation, in groups whose
# pins lie apart, each group with the windows of its own pins alone.
#
# Inputs (environment): TRUNK_INPUT_DEF; for the first round TRUNK_KEPT
# (nets that keep their routing) and TRUNK_EXTRA (trunk nets to route again
# although none of their wire is below), for a later one TRUNK_ROUTE_LIST
# (the group). Outputs: TRUNK_NET_LIST (nets routed), TRUNK_RESULTS (each
# net routed, its segments below the trunk's layers beyond a pin's reach,
# and 1 if a violation names it), TRUNK_OUTPUT_DEF; the first round also
# writes TRUNK_ALL_NETS, TRUNK_COUNTS and TRUNK_GROUPS (one group a line).

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/trunk_layers.tcl
source $flow_dir/scripts/trunk_route.tcl
source $flow_dir/scripts/trunk_layer_procs.tcl

read_physical_views
read_def $::env(TRUNK_INPUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set first [expr {![info exists ::env(TRUNK_ROUTE_LIST)]}]
set trunk_bottom [$tech findLayer [lindex $clock_layers 0]]
set reach [gcell_reach $block]
set trunk_nets [clock_trunk_nets $block]

if {$first} {
    # Design counts, for the check after the splice
    set connected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                incr connected
            }
        }
    }
    write_lines $::env(TRUNK_COUNTS) [list [list [llength [$block getInsts]] [llength [$block getNets]] \
        [llength [$block getBTerms]] $connected]]
    set trunk_names {}
    foreach net $trunk_nets {
        lappend trunk_names [$net getName]
    }
    write_lines $::env(TRUNK_ALL_NETS) $trunk_names

    # Trunk nets with wire below, and those named beside one
    set kept [read_name_set $::env(TRUNK_KEPT)]
    set extra [read_name_set $::env(TRUNK_EXTRA)]
    set rerouted {}
    set below_before 0
    foreach net $trunk_nets {
        set name [$net getName]
        if {[dict exists $kept $name]} {
            continue
        }
        set below [llength [trunk_below_shapes $net $trunk_bottom $reach]]
        incr below_before $below
        if {$below > 0 || [dict exists $extra $name]} {
            lappend rerouted $net
        }
    }
    puts "clock trunk: [llength $trunk_nets] nets, [llength $rerouted] to route again\
([dict size $kept] kept, [dict size $extra] named beside another trunk net), $below_before segments below\
[$trunk_bottom getName] beyond [format %.3f [expr {$reach / double($dbu)}]] um of a pin"
} else {
    set rerouted {}
    foreach name [dict keys [read_name_set $::env(TRUNK_ROUTE_LIST)]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 133 "no net $name in $::env(TRUNK_INPUT_DEF)"
        }
        lappend rerouted $net
    }
}
set rerouted_names {}
set rerouted_set {}
foreach net $rerouted {
    lappend rerouted_names [$net getName]
    dict set rerouted_set [$net getName] 1
}
write_lines $::env(TRUNK_NET_LIST) $rerouted_names
write_lines $::env(TRUNK_RESULTS) {}
if {$first} {
    write_lines $::env(TRUNK_GROUPS) {}
}
if {[llength $rerouted] == 0} {
    exit
}

# Every other net held as special wires
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted_set [$net getName]]} {
        continue
    }
    hold_as_special $net
    incr held
}
puts "held: $held nets as special wires"

# Guides, and the lower layers blocked outside the nets' pin windows
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
global_route -allow_congestion
set lower_layers {}
set bottom_level [[$tech findLayer $signal_bottom_layer] getRoutingLevel]
for {set level $bottom_level} {$level < [$trunk_bottom getRoutingLevel]} {incr level} {
    lappend lower_layers [$tech findRoutingLayer $level]
}
set radius [expr {round($trunk_layers_window * $dbu)}]
set windows [pin_windows $rerouted $radius]
set obstructions {}
foreach layer $lower_layers {
    foreach box [outside_windows $block $windows] {
        set obstruction [odb::dbObstruction_create $block $layer {*}$box]
        $obstruction setEffectiveWidth [$layer getWidth]
        lappend obstructions $obstruction
    }
}
set report [file rootname $::env(TRUNK_OUTPUT_DEF)].rpt
detailed_route -output_drc $report -droute_end_iter $trunk_layers_iterations -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
lassign [route_violations $report $lower_layers $rerouted_set] real windows_only violating
write_def $::env(TRUNK_OUTPUT_DEF)

# Results
set results {}
set offenders {}
set below_total 0
set below_nets 0
foreach net $rerouted {
    set name [$net getName]
    set below [llength [trunk_below_shapes $net $trunk_bottom $reach]]
    set violation [dict exists $violating $name]
    lappend results "$name $below $violation"
    incr below_total $below
    if {$below > 0} {
        incr below_nets
    }
    if {$below > 0 || $violation} {
        lappend offenders $net
    }
}
write_lines $::env(TRUNK_RESULTS) $results
puts "round: [llength $rerouted] nets, [llength $windows] pin windows, $real routing violations\
(and $windows_only against the blocked boxes alone) naming [dict size $violating] of them,\
$below_total segments below [$trunk_bottom getName] on $below_nets nets"

# Groups for the later rounds
if {$first && [llength $offenders] > 0} {
    set groups [apart_groups $offenders $radius [expr {round($trunk_layers_spacing * $dbu)}]]
    set lines {}
    foreach group $groups {
        lappend lines [join [lmap net $group {$net getName}] " "]
    }
    write_lines $::env(TRUNK_GROUPS) $lines
    puts "round: [llength $offenders] nets to route again in [llength $groups] groups"
}
