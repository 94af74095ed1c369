# Top timing ECO pass

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/config/eco.tcl
source $flow_dir/scripts/eco_slew.tcl
source $flow_dir/scripts/top_eco_repairs.tcl
source $flow_dir/scripts/shift_clock_gates.tcl

# The top sizes for setup with a larger margin than the slice, because its
# ECO routing redoes every net. A lane port register went from +5.1 ps
# before routing to -15.9 ps after it in a trial on run r21's top.
set eco_top_setup_margin 20.0

# The hold margin is larger than the slice's, because the trunk repair after
# the ECO reroutes clock nets. In run r25 this took an FF hold path from
# +10.9 ps to -0.9 ps.
set eco_hold_margin 15.0

# Input ports are timed against one reference register's clock pin, while
# each capture register's clock moves with the ECO's routing and the trunk
# repair. In run r26 all 39 FF hold misses after routing were paths from
# input ports. The hold passes give these paths more margin as a minimum
# delay, which the figures after a hold repair include.
set eco_input_hold_extra 15.0
proc add_input_hold_margin {} {
    set_min_delay $::eco_input_hold_extra -from [all_inputs -no_clocks]
}

# Far clock load driver
set eco_clock_far_buffer BUFx12f_ASAP7_75t_SL

# Port registers this much after their mean late arrival at SS (ps) lose the
# trim buffer on their clock path. Signoff's port skew counts from the
# midpoint of early and late arrival, about 0.7 of this.
set eco_port_trim_window 40.0

# Pass and inputs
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
# too, the port budgets pick their reference register over both corners, and
# request 3's gate enable read +34.0 ps against -3.0 ps at SS alone (trial on
# run r21's top).
if {$pass eq "setup" && $::env(ECO_STEP) eq "check"} {
    set timing_corners [dict create slow [dict get $timing_corners slow]]
}
read_top_corner_views
read_db $build_dir/$::env(ECO_INPUT).odb

# Parasitics before and after the SDC, as in top_sta.tcl, so that the port
# budgets take signoff's reference register
proc read_eco_spef {} {
    foreach corner [dict keys $::timing_corners] {
        read_spef -corner $corner $::build_dir/$::spef
    }
}
if {$pass ne "route"} {
    read_eco_spef
}
read_constraints
time_gated_registers_in_shift
if {$pass ne "route"} {
    read_eco_spef
}
apply_rules
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]

set block [ord::get_db_block]

# Cell list and reports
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
# These run in fresh sessions, which read the extracted wire as the routed
# top does. The session that adds a buffer keeps its estimate of the nets,
# and in run r21 it read a clock gate path at +5.1 ps that the routed top
# read at -15.8 ps. The first setup pass also repairs func hold, and the
# second sizes for setup only.
if {$pass eq "setup"} {
    set step $::env(ECO_STEP)
    # Router follows the swaps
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
# missed hold in shift mode by 63.8 ps at SS (run r17). This pass runs after
# func, whose sizing can break shift hold at FF.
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
    # Cells as routed
    write_cells $cells_file

    # Incremental routing is started only so that the router can follow the
    # swaps. Without it a threshold swap crashed the session in
    # grt::GlobalRouter::addDirtyNet.
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set lines [list [slack_line "func round $round before"]]
    report_top_clock_tree 12_eco_before_$round

    # Setup and slew are repaired by sizing and threshold swaps only, so that
    # every net keeps its extracted wire. A new net has no parasitics in the
    # SPEF (EST-0027), and the global routes' parasitics are no way out,
    # because the routed database's guides then miss pins (RSZ-0074). In a
    # trial on run r17's top a repeater took setup from -38.4 ps to -117.5 ps
    # once routed. Pin swaps are off too, because the extraction names the
    # pin and a swapped input reads no wire.
    repair_timing -setup -setup_margin $eco_top_setup_margin -max_buffer_percent $max_buffer_percent \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    size_slew_drivers $eco_slew_margin
    set ::eco_clock_far_nets {}
    size_clock_leaf_drivers $eco_clock_slew_limit $eco_clock_buffers
    set fh [open $build_dir/12_eco_clock_far_$round.txt w]
    puts $fh [join $::eco_clock_far_nets "\n"]
    close $fh

    # Late port registers off their trim buffer
    # The clock tree stage's trim buffers delay a leaf towards the mean on
    # placement parasitics. In run r28 routing had already made one such leaf
    # late, and lane 4's L2 data registers behind it missed port skew by
    # 1.0 ps at SS. The first round takes the buffer out, so that the second
    # round times the new clock.
    set bypass_file $build_dir/12_eco_clock_bypass_$round.txt
    if {$round == 1} {
        bypass_late_trims $eco_port_trim_window $bypass_file
    } else {
        close [open $bypass_file w]
    }
    # Split buffers keep 2 um more than the halo to leave their pins room.
    # One at 1.1 um from u_slice6 drew an M2 wire into the slice's edge that
    # the router could not clear (run r21).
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

# Threshold swap test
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

# Far clock loads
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

# Reserved tracks off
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

# The router follows the database only from its start. A net that an
# earlier pass made got no route if its pins stayed in their routing cells
# (40 nets open in run r21). Every pin of a new or reshaped cell, and of a
# net with neither wire nor guide, leaves its net before the router starts
# and joins it again after.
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
# Clock pins moved off a trim buffer
set bypass_file $build_dir/12_eco_clock_bypass_$round.txt
if {![file exists $bypass_file]} {
    utl::error FLW 115 "no $bypass_file from the func pass"
}
set fh [open $bypass_file]
foreach line [split [string trim [read $fh]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name pin
    set inst [$block findInst $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 115 "no connected pin $name/$pin from $bypass_file"
    }
    dict set rejoin $iterm [$iterm getNet]
}
close $fh

dict for {iterm net} $rejoin {
    $iterm disconnect
}
global_route -start_incremental
dict for {iterm net} $rejoin {
    $iterm connect $net
}
puts "ECO: [dict size $rejoin] pins joined again for the router"

# Only new or reshaped cells move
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

# No mirroring, because optimize_mirroring flipped 2,014 routed cells away
# from their wires in run r19's ECO.
check_placement -verbose -report_file_name $report_dir/12_check_placement.txt
puts "ECO: [llength $changed] new or resized cells placed, $swapped threshold swaps in place"

# Nets to route again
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

# Slice edge strips
# Strips on M2 and M3 along each slice's west, south and north edges keep
# wires off the tracks just outside them, where a via's pad comes within the
# spacing of the slice's obstruction. In run r21 one net's M2 pads stayed on
# that M3 track beside u_slice6 through 64 iterations.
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

# Detailed routing
# The routed database is written before anything else runs, because OpenROAD
# reads its script as it goes and a script edited during a run goes on at
# the same offset (trials on runs r18 and r19 stopped that way). Remaining
# violations are reported and not chased, because passes that cleared and
# rerouted their nets made more of them (run r21).
#
# A stop with DRT-1231 on a pin without an access point writes the pins'
# nets to ECO_ACCESS_NETS, and top_eco.sh starts the pass again in a new
# session, which clears those nets before routing. A retry in the same
# session held at 467 violations where a new session routed to none (trial
# s11).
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
# guides, because clearing only the stopped nets did not converge (run r26).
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

# Detailed route run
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

# Strips off and violation count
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
# A round before the last leaves its violations to the next round's
# detailed routing.
if {!$last_round} {
    if {$violations > 0} {
        utl::warn FLW 106 "$violations detailed routing violations after ECO round $round, see $report_dir/12_drc.rpt"
    }
    exit 0
}

# Filler cells
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $report_dir/12_check_placement_filled.txt
save_checkpoint final

# Stage report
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
