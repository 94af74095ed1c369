# One session of the top's timing ECO, chosen by ECO_PASS

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/config/eco.tcl
source $flow_dir/scripts/eco_slew.tcl
source $flow_dir/scripts/top_eco_repairs.tcl

# The top sizes for setup with a larger margin than the slice, because its
# ECO routing redoes every net. In a trial on r21's routed top the worst
# endpoint (u_crossbar.u_lane_2's port registers) went from +5.1 ps before
# routing to -15.9 ps after it.
set eco_top_setup_margin 20.0

# The top repairs hold with a larger margin than the slice, because the trunk
# repair after the ECO reroutes clock nets. In run r25 it moved a launch
# clock 9.3 ps earlier and its capture 2.6 ps later, and an FF hold path went
# from +10.9 ps to -0.9 ps.
set eco_hold_margin 15.0

# Input ports take their budgets against one reference register's clock pin,
# while each capture register's clock moves on its own with the ECO's routing
# and the trunk repair. In the preview of run r26 (runs/s12_top_rebuild.rst)
# round 2 left every FF hold endpoint at +20.0 ps or more, and after routing
# and the trunk repair all 39 misses (func, FF) were paths from input ports
# (axi_r* into u_fill_return, req*_data into the request buffers' spare
# entries), the worst at -5.1 ps, while every register-to-register path kept
# its margin. So paths from inputs get this much more, as a minimum delay on
# them in the sessions that repair hold; the figures after a hold repair
# count it.
set eco_input_hold_extra 15.0
proc add_input_hold_margin {} {
    set_min_delay $::eco_input_hold_extra -from [all_inputs -no_clocks]
}

# Driver of a leaf clock net's far buffers, moved off the leaf
# (split_far_clock_loads)
set eco_clock_far_buffer BUFx12f_ASAP7_75t_SL

set pass $::env(ECO_PASS)
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "12_eco_before.spef"}]
set cells_file $build_dir/[expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "12_eco_cells.txt"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round [expr {[info exists ::env(ECO_LAST)] ? $::env(ECO_LAST) : 1}]
if {$pass ni {hold func setup route}} {
    utl::error FLW 100 "ECO_PASS must be hold, func, setup or route, not $pass"
}
set ::clock_tree_built 1

# The last setup pass loads SS alone, as signoff times it. With FF loaded
# too, the port budgets pick their reference register over both corners. In
# a trial on r21's routed top, request 3's gate enable read +34.0 ps that way
# and -3.0 ps at SS alone.
if {$pass eq "setup" && $::env(ECO_STEP) eq "check"} {
    set timing_corners [dict create slow [dict get $timing_corners slow]]
}
read_top_corner_views
read_db $build_dir/$::env(ECO_INPUT).odb
read_constraints
apply_rules
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]
if {$pass ne "route"} {
    foreach corner [dict keys $timing_corners] {
        read_spef -corner $corner $build_dir/$spef
    }
}

set block [ord::get_db_block]

proc write_cells {path} {
    set fh [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $fh [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    close $fh
}

proc slack_line {label} {
    set parts [list $label]
    foreach corner [dict keys $::timing_corners] {
        set scene [sta::find_scene $corner]
        lappend parts [format "%s setup %.1f ps hold %.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    return [join $parts "; "]
}

proc report_round {lines} {
    set fh [open $::report_dir/12_eco_round_$::round.txt a]
    puts $fh [join $lines "\n"]
    close $fh
    puts [join $lines "\n"]
}

# Setup passes
# These run in fresh sessions, because the session that adds a buffer keeps
# its own estimate of the nets, while a fresh one reads the extracted wire as
# the routed top does. In run r21's round 1 the func pass read req3_valid's
# path to u_request3's clock gate at +5.1 ps or more, and a fresh session and
# the routed top at -15.8 ps. Hold at FF on the fault queue's scan inputs read
# +10.0 ps in the func pass, -8.7 ps fresh and -7.7 ps routed (trial on r21's
# routed top). So the first setup pass also repairs func hold, and the second
# sizes for setup only.
if {$pass eq "setup"} {
    set step $::env(ECO_STEP)
    # The router follows the swaps, as in the func pass
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set lines [list [slack_line "setup $step round $round before"]]
    # Without FF loaded, a faster hold buffer would go unchecked
    if {$step eq "check"} {
        set_dont_touch [get_cells -quiet hold*]
    }
    repair_timing -setup -setup_margin $eco_top_setup_margin -max_buffer_percent $max_buffer_percent \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    if {$step eq "fix"} {
        lappend lines [slack_line "setup $step round $round after sizing"]
        add_input_hold_margin
        if {[catch {repair_timing -hold -setup_margin $eco_hold_setup_margin -hold_margin $eco_hold_margin \
            -max_buffer_percent $max_buffer_percent} message]} {
            utl::warn FLW 109 "hold repair of the setup pass stopped: $message"
        }
        lappend lines [slack_line "setup $step round $round after hold repair"]
    } else {
        unset_dont_touch [get_cells -quiet hold*]
        lappend lines [slack_line "setup $step round $round after, before routing"]
    }
    report_round $lines
    write_db $build_dir/$::env(ECO_OUTPUT).odb
    exit 0
}

# Shift mode hold
# The functional SDC leaves the reset and scan inputs out of hold, and srst_n
# missed hold by 63.8 ps at SS in the shift mode in run r17. This pass runs
# after func, whose sizing broke shift hold at FF by 3.5 ps on req6_ready_reg
# in a trial on run r19's routed top.
if {$pass eq "hold"} {
    set lines [list [slack_line "shift round $round before"]]
    add_input_hold_margin
    if {[catch {repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -max_buffer_percent $max_buffer_percent} message]} {
        utl::warn FLW 101 "shift hold repair stopped: $message"
    }
    lappend lines [slack_line "shift round $round after, before routing"]
    report_round $lines
    write_db $build_dir/$::env(ECO_OUTPUT).odb
    exit 0
}

if {$pass eq "func"} {
    # Cells as routed, for the route pass
    write_cells $cells_file

    # Incremental routing is started only so the router can follow the swaps.
    # Without it a threshold swap crashed the session in
    # grt::GlobalRouter::addDirtyNet.
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set lines [list [slack_line "func round $round before"]]
    report_top_clock_tree 12_eco_before_$round

    # Setup and slew are repaired by sizing and threshold swaps only, so that
    # every net keeps its extracted wire. A new net has no parasitics in the
    # SPEF (EST-0027), and in a trial on run r17's routed top a repeater from
    # repair_design drove 45.7 fF once routed and took setup from -38.4 ps to
    # -117.5 ps. The global routes' parasitics are no way out, because the
    # routed database's guides then miss pins (RSZ-0074).
    #
    # Pin swaps are off because the extraction names the pin. In run r21's
    # round 1 the swapped input of _24072_ read no wire (20.9 ps in the routed
    # top), and the lanes' port registers went from +5 ps to -15 ps.
    repair_timing -setup -setup_margin $eco_top_setup_margin -max_buffer_percent $max_buffer_percent \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    size_slew_drivers $eco_slew_margin
    set ::eco_clock_far_nets {}
    size_clock_leaf_drivers $eco_clock_slew_limit $eco_clock_buffers
    set fh [open $build_dir/12_eco_clock_far_$round.txt w]
    puts $fh [join $::eco_clock_far_nets "\n"]
    close $fh
    # Split buffers keep two more microns than the halo, to leave their pins
    # room. One at 1.1 um from u_slice6 in run r21 drew an M2 wire into the
    # slice's edge that the router could not clear in 64 iterations.
    split_slew_nets $eco_slew_margin $eco_split_buffer [expr {$eco_split_halo + 2.0}]
    add_input_hold_margin
    if {[catch {repair_timing -hold -setup_margin $eco_hold_setup_margin -hold_margin $eco_hold_margin \
        -max_buffer_percent $max_buffer_percent} message]} {
        utl::warn FLW 102 "func hold repair stopped: $message"
    }
    lappend lines [slack_line "func round $round after, before routing"]
    report_round $lines
    write_db $build_dir/$::env(ECO_OUTPUT).odb
    exit 0
}

# Same cell outline and pin shapes, as in a threshold swap
proc same_footprint {a b} {
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        return 0
    }
    foreach mterm [$a getMTerms] {
        set other [$b findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_shapes {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $other_shapes]} {
            return 0
        }
    }
    return 1
}

# Route pass
set before {}
set fh [open $cells_file]
foreach line [split [string trim [read $fh]] "\n"] {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $fh
set lines {}

# Far buffers of the leaf clock nets that the func pass named get a driver
# of their own (split_far_clock_loads), and are placed and routed with the
# ECO's other new cells
set far_file $build_dir/12_eco_clock_far_$round.txt
if {![file exists $far_file]} {
    utl::error FLW 113 "no $far_file from the func pass"
}
set fh [open $far_file]
foreach name [split [string trim [read $fh]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 112 "no clock net $name to split"
    }
    if {[split_far_clock_loads $net $eco_clock_far_buffer $leaf_reach] == 0} {
        utl::error FLW 112 "clock net $name has no far buffer to move"
    }
    lappend lines "ECO round $round: far buffers of clock net $name moved to a driver of their own"
}
close $fh

# The reserved tracks come off while the router plans, as at global routing,
# and go back before any wire is drawn.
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
# The router follows the database only from its start, and a net that
# the repair made before this session, and whose pins stay in their
# routing cells, got no route in run r21 (40 nets open after round 2).
# So every pin of a cell that the repair passes made or gave another
# outline, and every pin of a net with neither wire nor guide, leaves its
# net before the router starts and joins it again after.
set db [ord::get_db]
set rejoin {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set master [lindex [dict get $before $name] 0]
        if {$master eq [[$inst getMaster] getName] || [same_footprint [$db findMaster $master] [$inst getMaster]]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rejoin $iterm $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        foreach iterm [$net getITerms] {
            dict set rejoin $iterm $net
        }
    }
}
dict for {iterm net} $rejoin {
    $iterm disconnect
}
global_route -start_incremental
dict for {iterm net} $rejoin {
    $iterm connect $net
}
puts "ECO: [dict size $rejoin] pins joined again for the router"

# Only new cells and cells of another outline move. A threshold swap keeps
# its place and its wires.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [$master getName]} {
        if {[same_footprint [$db findMaster [lindex [dict get $before $name] 0]] $master]} {
            incr swapped
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed $inst
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# No mirroring here. optimize_mirroring flipped 2,014 routed cells in run
# r19's ECO, whose wires then no longer met their pins.
check_placement -verbose -report_file_name $report_dir/12_check_placement.txt
puts "ECO: [llength $changed] new or resized cells placed, $swapped threshold swaps in place"

# Wires of every net on a new, resized or moved cell are routed again
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        if {[list $x $y] eq [$inst getLocation] && ($master eq [[$inst getMaster] getName] \
            || [same_footprint [$db findMaster $master] [$inst getMaster]])} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $nets] nets rerouted"

global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/12_congestion_markers.rpt
foreach box $reserved_boxes {
    odb::dbObstruction_create $block {*}$box
}

# Note that the detailed router routes every net again from its guides, not
# only the ECO's. In run r21 its first pass took as long as the routing stage.
#
# Strips on M2 and M3 along each slice's west, south and north edges keep
# wires off the tracks just outside them (M3 at 27 nm, M2 at 17 nm), where a
# via's pad comes within the spacing of the slice's obstruction. In run r21
# u_crossbar.u_lane_3.granted_word[22] left its M2 pads on that M3 track
# beside u_slice6 through 64 iterations. The next tracks out (63 nm and 53 nm)
# stay open, and the east edges' nearest track (45 nm) keeps its spacing.
set eco_slice_strip 0.010
set strip_width [expr {round($eco_slice_strip * [$block getDefUnits])}]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach layer_name {M2 M3} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        foreach area [list \
            [list [expr {$x0 - $strip_width}] $y0 $x0 $y1] \
            [list $x0 [expr {$y0 - $strip_width}] $x1 $y0] \
            [list $x0 $y1 $x1 [expr {$y1 + $strip_width}]]] {
            lappend strips [odb::dbObstruction_create $block $layer {*}$area]
        }
    }
}
puts "ECO: [llength $strips] strips beside the slices while routing"

# The routing is kept before anything else runs. OpenROAD reads its script
# as the session goes, so a script edited during a run goes on at the same
# offset in the new text. A trial on r18's top stopped after 52 minutes of
# routing on "can't read report_dirt", and one on r19's on
# 'invalid command name "}"'.
#
# Remaining violations are reported and not chased. In run r21, passes that
# cleared their nets and routed again went from 1 to 3 violations in round 1
# and from 3 to 13 in round 2, and rerouted a clock net.
#
# Detailed routing can stop with DRT-1231 on a pin without an access point,
# even on a net that the ECO did not touch (u_crossbar.u_x1_0.entry1[41]_reg/SI
# in a trial on run r21's routed top). The pins' nets are written to
# ECO_ACCESS_NETS and the session stops; top_eco.sh starts the pass again in
# a new session, which clears those nets' wires before routing. A retry in
# the same session began with the stopped attempt's markers and held at 467
# violations, where a new session on the same database routed to none
# (trial s11 on run r23's top).
set access_file [expr {[info exists ::env(ECO_ACCESS_NETS)] ? $::env(ECO_ACCESS_NETS) : ""}]
if {[info exists ::env(ECO_CLEAR_NETS)]} {
    foreach name [split [string trim $::env(ECO_CLEAR_NETS)]] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 108 "no net $name to clear for DRT-1231"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend lines "ECO round $round: $name cleared before routing (DRT-1231 in an earlier session)"
    }
}
# After a stop on DRT-1231 every signal net loses its wires and keeps its
# guides. Clearing only the stopped nets did not converge in run r26's top:
# each new session stopped on another register's scan pin in the crossbar,
# four times in round 1.
if {[info exists ::env(ECO_CLEAR_ALL)] && $::env(ECO_CLEAR_ALL) eq "1"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    lappend lines "ECO round $round: wires of $cleared signal nets cleared before routing, guides kept (DRT-1231 in an earlier session)"
}
file delete -force $report_dir/12_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/12_drc.rpt \
    -droute_end_iter $detail_route_iterations -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $access_file eq ""} {
        puts $::errorInfo
        write_db $build_dir/12_eco_route_error.odb
        utl::error FLW 105 "detailed routing stopped: $message; the database is in 12_eco_route_error.odb"
    }
    set fh [open $access_file a]
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 108 "no pin $pin for DRT-1231"
        }
        puts $fh [[$iterm getNet] getName]
        puts "ECO round $round: routing stopped on $pin (DRT-1231)"
    }
    close $fh
    utl::error FLW 109 "detailed routing stopped on DRT-1231; the nets are in $access_file for a new session"
}
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}
if {![file exists $report_dir/12_drc.rpt]} {
    utl::error FLW 107 "detailed routing wrote no violation report"
}
set fh [open $report_dir/12_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $fh]]
close $fh
write_db $build_dir/$::env(ECO_OUTPUT).odb
lappend lines "ECO round $round: [llength $changed] new or resized cells, [dict size $nets] nets rerouted, $violations detailed routing violations"
report_round $lines
# A round before the last leaves its routing violations to the next
# round's detailed routing
if {!$last_round} {
    if {$violations > 0} {
        utl::warn FLW 106 "$violations detailed routing violations after ECO round $round, see $report_dir/12_drc.rpt"
    }
    exit 0
}

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $report_dir/12_check_placement_filled.txt
save_checkpoint final

set fh [open $report_dir/12_eco.txt w]
for {set earlier 1} {$earlier <= $round} {incr earlier} {
    set in [open $report_dir/12_eco_round_$earlier.txt]
    puts $fh [string trimright [read $in]]
    close $in
}
puts $fh "detailed routing violations: $violations"
puts $fh [design_size]
close $fh

if {$violations > 0} {
    utl::warn FLW 103 "$violations detailed routing violations after the ECO, see $report_dir/12_drc.rpt"
}
