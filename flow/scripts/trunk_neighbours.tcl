# Signal neighbours of the spliced trunk routed again

# The held session saw every other net only as special wires, so a trunk
# net's new routing can break a rule against an ordinary signal net beside
# it. Those signal nets are routed again round the trunk, which stays as
# spliced. A neighbour that is itself a trunk net is never routed again
# here, because the detailed router does not keep a trunk on its layers (a
# trial on run r28's top took clock_9_cts_trim_1_6 from M6 to M4). The
# spliced net beside it goes back to its old routing instead.

source $::env(FLOW_DIR)/scripts/session.tcl
if {$design eq "swz_top"} {
    source $flow_dir/config/top_route.tcl
} else {
    source $flow_dir/config/route.tcl
}

proc read_names {path} {
    set names {}
    set fh [open $path]
    foreach name [split [read $fh] "\n"] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $fh
    return $names
}

# Nets of each marker in a check_drc report
proc marker_nets {report} {
    set fh [open $report]
    set text [read $fh]
    close $fh
    set markers {}
    foreach entry [lrange [split [string map {"violation type:" "\u0001"} $text] "\u0001"] 1 end] {
        set nets {}
        foreach source [regexp -all -inline {net:\S+} $entry] {
            lappend nets [string range $source 4 end]
        }
        lappend markers $nets
    }
    return $markers
}

proc named_nets {markers spliced} {
    set named {}
    foreach nets $markers {
        foreach name $nets {
            if {[dict exists $spliced $name]} {
                dict set named $name 1
            }
        }
    }
    return $named
}

# Wire shapes in a fixed order, for the comparison after routing
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Box round the wires of the named nets
proc wires_box {block names} {
    set die [$block getDieArea]
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set x0 [expr {min($x0, [$shape xMin])}]
                set y0 [expr {min($y0, [$shape yMin])}]
                set x1 [expr {max($x1, [$shape xMax])}]
                set y1 [expr {max($y1, [$shape yMax])}]
            }
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

proc write_names {path names} {
    set fh [open $path w]
    puts -nonewline $fh [join $names "\n"]
    close $fh
}

read_physical_views
read_def $::env(TRUNK_SPLICED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spliced [read_names $::env(TRUNK_NET_LIST)]
set trunk [read_names $::env(TRUNK_ALL_NETS)]

# Neighbours named beside a spliced net
# trunk_final.tcl checked this same DEF, so its report gives the markers.
set before [marker_nets $::env(TRUNK_CHECK_REPORT)]
set named_before [named_nets $before $spliced]
set neighbours {}
set back {}
foreach nets $before {
    set named {}
    set signal {}
    foreach name $nets {
        if {[dict exists $spliced $name]} {
            lappend named $name
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
            ![dict exists $trunk $name]} {
            lappend signal $name
        }
    }
    if {[llength $named] == 0} {
        continue
    }
    if {[llength $signal] == 0} {
        foreach name $named {
            dict set back $name 1
        }
    }
    foreach name $signal {
        dict set neighbours $name 1
    }
}
if {[dict size $back] > 0} {
    write_names $::env(TRUNK_VIOLATING) [dict keys $back]
    puts "trunk neighbours: [dict size $back] of the [dict size $named_before] nets named beside no signal net\
go back first, nothing routed"
    exit
}

# Box round the spliced nets
set check_box [wires_box $block [dict keys $spliced]]

# Trunk wiring before routing
set trunk_wiring {}
foreach name [dict keys $trunk] {
    dict set trunk_wiring $name [wire_shapes [$block findNet $name]]
}

# Guides of the last route pass
set loaded 0
set layers {}
set fh [open $::env(TRUNK_GUIDES)]
while {[gets $fh line] >= 0} {
    lassign $line name layer_name via_name gx0 gy0 gx1 gy1 congested jumper connected
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach layer [list $layer_name $via_name] {
        if {$layer ne "-" && ![dict exists $layers $layer]} {
            dict set layers $layer [$tech findLayer $layer]
        }
    }
    set via_layer [expr {$via_name eq "-" ? "NULL" : [dict get $layers $via_name]}]
    set guide [odb::dbGuide_create $net [dict get $layers $layer_name] $via_layer \
        [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
    incr loaded
}
close $fh
if {$loaded == 0} {
    utl::error FLW 125 "no route guide in $::env(TRUNK_GUIDES) matches a net of the spliced design"
}
foreach name [dict keys $neighbours] {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 125 "neighbour net $name has no route guide in $::env(TRUNK_GUIDES)"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "guides: $loaded loaded, [dict size $neighbours] neighbour nets to route again"

# Detailed routing as in the ECO's route pass
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]

# Slice edge strips of the top's route pass
set strips {}
if {$design eq "swz_top"} {
    set strip_width [expr {round(0.010 * [$block getDefUnits])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach layer_name {M2 M3} {
            set layer [$tech findLayer $layer_name]
            foreach area [list \
                [list [expr {[$box xMin] - $strip_width}] [$box yMin] [$box xMin] [$box yMax]] \
                [list [$box xMin] [expr {[$box yMin] - $strip_width}] [$box xMax] [$box yMin]] \
                [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip_width}]]] {
                lappend strips [odb::dbObstruction_create $block $layer {*}$area]
            }
        }
    }
}

# A stop in the router leaves the spliced nets as they were, so the named
# ones go back as they would without this step.
if {[catch {detailed_route -output_drc $::env(TRUNK_NEIGHBOUR_REPORT) \
    -droute_end_iter $detail_route_iterations -verbose 1} message]} {
    write_names $::env(TRUNK_VIOLATING) [dict keys $named_before]
    puts "trunk neighbours: detailed routing stopped ($message), the [dict size $named_before] nets named go back"
    exit
}
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}

# Trunk wiring unchanged
set changed {}
dict for {name shapes} $trunk_wiring {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
        lappend changed $name
    }
}
if {[llength $changed] > 0} {
    utl::error FLW 124 "routing the trunk's neighbours changed the wiring of [llength $changed]\
trunk nets, first [lindex $changed 0]"
}

# Design rule check in the box and round the neighbours
lassign $check_box x0 y0 x1 y1
lassign [wires_box $block [dict keys $neighbours]] nx0 ny0 nx1 ny1
set check_box [list [expr {min($x0, $nx0)}] [expr {min($y0, $ny0)}] [expr {max($x1, $nx1)}] [expr {max($y1, $ny1)}]]
drt::check_drc -box $check_box -output_file $::env(TRUNK_NEIGHBOUR_CHECK) -marker_name neighbours
set after [marker_nets $::env(TRUNK_NEIGHBOUR_CHECK)]
set named_after [named_nets $after $spliced]
write_names $::env(TRUNK_VIOLATING) [dict keys $named_after]
puts "trunk neighbours: [dict size $neighbours] signal nets routed again, design-rule markers\
[llength $before] before and [llength $after] after, nets named [dict size $named_before] before and\
[dict size $named_after] after, trunk nets changed [llength $changed]"
if {[dict size $named_after] > 0} {
    exit
}

save_checkpoint $::env(TRUNK_CHECKPOINT)
