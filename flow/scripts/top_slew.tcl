# Top slew ECO on the routed database
#
# A load over the slew limit whose driver is a buffer goes back to that
# buffer's own driver when it lies nearer to that driver than to the buffer.
# The ECO's net split (split_slew_nets) hangs every load of a net on the new
# buffer. In run r32 it placed a BUFx6f 60 um from 68 scan-enable loads, for
# one clock gate beyond them, and those loads saw 567 ps at SS. Only pins
# change nets here: no cell is added, sized or moved, so the filled rows stay
# as they are, and only the nets whose pins changed are routed again.
#
# SLEW_PASS edit: reads SLEW_INPUT with SLEW_SPEF, moves the loads, routes
#   and writes 12_slew.odb and the final checkpoint.
# SLEW_PASS report: reads SLEW_INPUT with SLEW_SPEF and reports the pins
#   still over the limit.

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/scripts/top_eco_repairs.tcl
source $flow_dir/scripts/shift_clock_gates.tcl

set pass $::env(SLEW_PASS)
if {$pass ni {edit report}} {
    utl::error FLW 130 "SLEW_PASS must be edit or report, not $pass"
}
set ::clock_tree_built 1
read_top_corner_views
read_db $::env(SLEW_INPUT)

# Parasitics before and after the SDC, as in top_sta.tcl
proc read_slew_spef {} {
    foreach corner [dict keys $::timing_corners] {
        read_spef -corner $corner $::env(SLEW_SPEF)
    }
}
read_slew_spef
read_constraints
time_gated_registers_in_shift
read_slew_spef
apply_rules
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
set block [ord::get_db_block]
set report $report_dir/12_slew.txt

# Pins over the limit, worst first
proc over_limit_line {label pins} {
    if {[llength $pins] == 0} {
        return "$label: no pin over the slew limit"
    }
    lassign [lindex $pins 0] pin limit slew
    return [format "%s: %d pins over the slew limit, worst %s %.1f ps (limit %.1f ps)" \
        $label [llength $pins] $pin $slew $limit]
}
set over [slew_pins 1.0]

if {$pass eq "report"} {
    set fh [open $report a]
    puts $fh [over_limit_line "after the slew ECO, routed and extracted" $over]
    close $fh
    if {[llength $over] > 0} {
        utl::warn FLW 131 "[llength $over] pins over the slew limit after the slew ECO, see $report"
    }
    exit 0
}

# Router set-up, as in the ECO's route pass
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend reserved_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
global_route -start_incremental

# Loads back to the nearer driver
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        utl::error FLW 132 "no location for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list $x $y]
}
set lines [list [over_limit_line "before the slew ECO, 12_eco's final database" $over]]
set moved 0
set unresolved 0

# The nets of the pins over the limit, taken before any pin moves, so that a
# net that only receives loads is not judged again
set over_nets {}
foreach item $over {
    lassign $item pin limit slew
    set sta_pin [get_pins -quiet $pin]
    set sink [expr {$sta_pin eq "" ? "NULL" : [sta::sta_to_db_pin $sta_pin]}]
    if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
        incr unresolved
        lappend lines "no database pin for $pin"
        continue
    }
    set net [$sink getNet]
    if {![dict exists $over_nets [$net getName]]} {
        dict set over_nets [$net getName] [list $net $pin]
    }
}
set nets {}
dict for {name item} $over_nets {
    lassign $item net pin
    set driver [$net getFirstOutput]
    set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$buffer eq "NULL" || ![string match BUFx* [[$buffer getMaster] getName]]} {
        incr unresolved
        lappend lines "net [$net getName] of $pin: its driver is no buffer, left alone"
        continue
    }
    set feed [[$buffer findITerm A] getNet]
    set upstream [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
    if {$upstream eq "NULL"} {
        incr unresolved
        lappend lines "net [$net getName] of $pin: buffer [$buffer getName] has no driver before it, left alone"
        continue
    }
    set buffer_xy [pin_xy $driver]
    set upstream_xy [pin_xy $upstream]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set xy [pin_xy $iterm]
        lappend loads [list $iterm [distance $xy $upstream_xy] [distance $xy $buffer_xy]]
    }
    set back {}
    foreach load $loads {
        if {[lindex $load 1] < [lindex $load 2]} {
            lappend back $load
        }
    }
    # The buffer keeps at least the load nearest to it
    if {[llength $back] == [llength $loads]} {
        set back [lrange [lsort -real -decreasing -index 2 $back] 0 end-1]
    }
    if {[llength $back] == 0} {
        incr unresolved
        lappend lines "net [$net getName] of $pin: every load lies nearer buffer [$buffer getName], left alone"
        continue
    }
    foreach load $back {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $feed
    }
    incr moved [llength $back]
    dict set nets [$net getName] $net
    dict set nets [$feed getName] $feed
    lappend lines [format "net %s: %d of its %d loads moved back from buffer %s (%s) to net %s of %s" \
        [$net getName] [llength $back] [llength $loads] [$buffer getName] [[$buffer getMaster] getName] \
        [$feed getName] [[$upstream getInst] getName]]
}
lappend lines "$moved loads moved, $unresolved pins or nets left alone"

# Nets to route again
set clear {}
if {[info exists ::env(SLEW_CLEAR_NETS)]} {
    foreach name [split [string trim $::env(SLEW_CLEAR_NETS)]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 133 "no net $name to clear for DRT-1231"
        }
        dict set clear $name $net
        lappend lines "$name cleared before routing (DRT-1231 in an earlier session)"
    }
}
dict for {name net} [dict merge $nets $clear] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/12_slew_congestion_markers.rpt
foreach box $reserved_boxes {
    odb::dbObstruction_create $block {*}$box
}

# Slice edge strips, as in the ECO's route pass
set strip_width [expr {round(0.010 * [$block getDefUnits])}]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach layer_name {M2 M3} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        foreach area [list \
            [list [expr {[$box xMin] - $strip_width}] [$box yMin] [$box xMin] [$box yMax]] \
            [list [$box xMin] [expr {[$box yMin] - $strip_width}] [$box xMax] [$box yMin]] \
            [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip_width}]]] {
            lappend strips [odb::dbObstruction_create $block $layer {*}$area]
        }
    }
}

# Detailed routing. A stop on DRT-1231 writes the pins' nets to
# SLEW_ACCESS_NETS, and top_slew.sh starts again in a new session that
# clears them too.
file delete -force $report_dir/12_slew_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/12_slew_drc.rpt \
    -droute_end_iter $detail_route_iterations -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
        puts $::errorInfo
        utl::error FLW 134 "detailed routing stopped: $message"
    }
    set fh [open $::env(SLEW_ACCESS_NETS) a]
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 133 "no pin $pin for DRT-1231"
        }
        puts $fh [[$iterm getNet] getName]
    }
    close $fh
    utl::error FLW 135 "detailed routing stopped on DRT-1231; the nets are in $::env(SLEW_ACCESS_NETS) for a new session"
}
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}
if {![file exists $report_dir/12_slew_drc.rpt]} {
    utl::error FLW 136 "detailed routing wrote no violation report"
}
set fh [open $report_dir/12_slew_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $fh]]
close $fh
lappend lines "[dict size $nets] nets routed again, $violations detailed routing violations"

global_connect
check_supply_pins
write_db $build_dir/12_slew.odb
save_checkpoint final
set fh [open $report w]
puts $fh [join $lines "\n"]
close $fh
puts [join $lines "\n"]
if {$violations > 0} {
    utl::warn FLW 137 "$violations detailed routing violations after the slew ECO, see $report_dir/12_slew_drc.rpt"
}
