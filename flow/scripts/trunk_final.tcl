# Spliced DEF read back

source $::env(FLOW_DIR)/scripts/session.tcl

read_physical_views
read_def $::env(TRUNK_SPLICED_DEF)
set block [ord::get_db_block]
set die_box [$block getDieArea]

# Design unchanged by the splice
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
set connected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            incr connected
        }
    }
}
lappend counts $connected
set expected [split [string trim [exec cat $::env(TRUNK_COUNTS)]] " "]
if {$counts ne $expected} {
    utl::error FLW 120 "the spliced design has instances, nets, ports and connections $counts, against $expected before"
}

# Design rules round the nets routed again
# The router saw the held nets only as special wires, against which it checks
# fewer rules. In a trial on run r22's top, sign-off's routing check found 15
# violations on nets that the router had left clean. A net that any marker
# names here keeps its old routing in the next pass.
set names {}
set fh [open $::env(TRUNK_NET_LIST)]
foreach name [split [read $fh] "\n"] {
    if {$name ne ""} {
        dict set names $name 1
    }
}
close $fh

# Box round the named nets
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set x0 [$die_box xMax]
set y0 [$die_box yMax]
set x1 [$die_box xMin]
set y1 [$die_box yMin]
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 123 "no routed net $name in the spliced design"
    }
    $paths begin [$net getWire]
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

# Design rule check in the box
drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $::env(TRUNK_CHECK_REPORT) -marker_name trunk
set fh [open $::env(TRUNK_CHECK_REPORT)]
set text [read $fh]
close $fh
set violating {}
set markers 0
foreach entry [lrange [split [string map {"violation type:" "\u0001"} $text] "\u0001"] 1 end] {
    incr markers
    foreach source [regexp -all -inline {net:\S+} $entry] {
        set name [string range $source 4 end]
        if {[dict exists $names $name]} {
            dict set violating $name 1
        }
    }
}
set fh [open $::env(TRUNK_VIOLATING) w]
puts -nonewline $fh [join [dict keys $violating] "\n"]
close $fh
puts "trunk repair: $markers design-rule markers round the nets routed again,\
[dict size $violating] of the nets named"
if {[dict size $violating] > 0} {
    exit
}

save_checkpoint $::env(TRUNK_CHECKPOINT)
