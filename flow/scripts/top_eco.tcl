# Timing ECO on the routed top (flow/scripts/top_eco.sh), in rounds of
# five sessions, each with SS and FF loaded and the extraction of the
# round's routed input:
#   func   setup repair by sizing, slew repair by sizing and by splitting
#          long nets, clock-pin slew by sizing leaf drivers, and hold
#          repair, in the functional mode
#   hold   hold repair in the scan shift mode, whose reset and scan inputs
#          the functional SDC leaves out of hold (srst_n missed hold by
#          63.8 ps at SS in signoff's shift mode in run r17); it runs after
#          func, whose sizing had broken shift hold at FF by 3.5 ps on
#          req6_ready_reg in a trial on run r19's routed top
#   setup  twice, in fresh sessions, which read the new buffers' nets as
#          the routed top does: setup by sizing and func hold repair, then
#          setup by sizing again with SS alone and the hold buffers fixed
#   route  new and resized cells legalized, their nets given guides, and
#          the top routed again in detail from its guides;
#          the last round fills the top.
# The second round starts from the first one's routed database. In run r19
# one round read setup +3.0 ps at SS before its routing and the routed top
# -86.4 ps in signoff: two hold buffers that it put on req5_valid's path to
# its clock gate cost 68 ps once routed, since the repair reads no wire on
# the nets that it makes, and optimize_mirroring had flipped 2,014 routed
# cells. The hold repair now leaves a setup margin (eco_hold_setup_margin),
# nothing is mirrored, and the second round sees the first one's wires.

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/config/eco.tcl
source $flow_dir/scripts/eco_slew.tcl
source $flow_dir/scripts/top_eco_repairs.tcl

# Setup margin at SS of the top's sizing passes. The top's routing after an
# ECO routes every net again, and in a trial on r21's routed top the worst
# endpoint went from +5.1 ps in a fresh session before routing to -15.9 ps
# after it (u_crossbar.u_lane_2's port registers); the slice's margin
# (eco_setup_margin) is for a routing that keeps its wires.
set eco_top_setup_margin 20.0

set pass $::env(ECO_PASS)
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "12_eco_before.spef"}]
set cells_file $build_dir/[expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "12_eco_cells.txt"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round [expr {[info exists ::env(ECO_LAST)] ? $::env(ECO_LAST) : 1}]
if {$pass ni {hold func setup route}} {
    utl::error FLW 100 "ECO_PASS must be hold, func, setup or route, not $pass"
}
set ::clock_tree_built 1

# The last setup pass loads SS alone, as signoff times it. With SS and FF in
# one session, the SDC's port budgets take as reference the register nearest
# the mean at both corners, not at SS: in a trial on r21's routed top,
# request 3's gate enable read +34.0 ps in such a session and -3.0 ps in the
# routed top's timing at SS alone.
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

# Setup passes, fresh sessions after the hold passes. Within a session the
# repair reads its own estimate for each net that it changes; read afresh,
# the extraction's wire stays on the driver's side of a new buffer, and
# that reading is the one the routed top bears out. In run r21's round 1 the
# func pass read its hold buffers on req3_valid's path to u_request3's clock
# gate at +5.1 ps or more, a fresh session and the routed top at -15.8 ps.
# In a trial on r21's routed top, the func pass read hold at FF at +10.0 ps
# after its repair, a fresh session -8.7 ps and the routed top -7.7 ps, on
# the fault queue's scan inputs. So the first setup pass sizes for setup and
# repairs func hold, and the second, again fresh, sizes for setup only.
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

if {$pass eq "hold"} {
    set lines [list [slack_line "shift round $round before"]]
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
    # Cells as routed, master and place, for the route pass
    write_cells $cells_file

    # The router's callbacks follow every cell that the repair swaps, and
    # without its incremental state a threshold swap crashed the session in
    # grt::GlobalRouter::addDirtyNet. It routes nothing here.
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set lines [list [slack_line "func round $round before"]]
    report_top_clock_tree 12_eco_before_$round

    # The repair reads the extracted SPEF, in which a net that the repair makes
    # has no parasitics (EST-0027). In a trial on run r17's routed top,
    # repair_design put a repeater beside its driver that looked fine and drove
    # 45.7 fF once routed, and setup went from -38.4 ps before routing to
    # -117.5 ps after it. With the global routes' parasitics instead, the
    # routed database's guides miss pins (RSZ-0074), even after a fresh global
    # routing. So setup is repaired by sizing and threshold swaps only, which
    # keep every net and its extracted wire, and slew by sizing the
    # drivers (leaf clock buffers too); a net whose slew that leaves over the
    # margin gets a buffer halfway along its route, whose wires the next
    # round's extraction reads. Hold buffers sit beside their loads. No pin
    # swaps: the extraction names the pin, so a swapped pin leaves the net's
    # wire. In run r21's round 1, _24072_'s swapped input read no wire (20.9
    # ps in the routed top), and the lanes' port registers read +5 ps before
    # routing and -15 ps after it.
    repair_timing -setup -setup_margin $eco_top_setup_margin -max_buffer_percent $max_buffer_percent \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    size_slew_drivers $eco_slew_margin
    size_clock_leaf_drivers $eco_clock_slew_limit $eco_clock_buffers
    # Two more microns than the halo leave the buffer's pins room: one at
    # 1.1 um from u_slice6 in run r21 drew an M2 wire into the slice's edge
    # that the router could not clear in 64 iterations
    split_slew_nets $eco_slew_margin $eco_split_buffer [expr {$eco_split_halo + 2.0}]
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

# Route pass: the cells as routed, from the func pass
set before {}
set fh [open $cells_file]
foreach line [split [string trim [read $fh]] "\n"] {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $fh
set lines {}

# Incremental global routing follows every net that the repair touches. The
# reserved tracks come off while the router plans, as at global routing
# (flow/scripts/top_global_route.tcl), and go back before any wire is drawn.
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

# No mirroring here: optimize_mirroring flipped 2,014 routed cells in run
# r19's ECO, whose wires then no longer met their pins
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

# A route that the stage's detailed routing would take: the router routes
# every net again from its guides, not only those that the ECO touched (in
# run r21 its first pass took as long as the routing stage's and drew the
# whole top's 704 mm of wire).
#
# The M3 track 27 nm outside a slice's west edge, and the M2 track 17 nm
# above its top edge, cannot take a via: its pad comes within the spacing of
# the slice's obstruction. In run r21 the ECO's routing put
# u_crossbar.u_lane_3.granted_word[22] on that M3 track beside u_slice6 and
# left its M2 pads there through 64 iterations and two passes over the net.
# While the ECO routes, a strip of eco_slice_strip (um) on M2 and M3 along
# each slice's west, south and north edges keeps wires off those tracks;
# the tracks beyond them (63 nm and 53 nm out) stay open. The east edges'
# nearest outside track, 45 nm out, already keeps its spacing.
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
# as the session goes, so a script edited during a run goes on from the
# same offset in the new text: a trial on r18's top stopped after 52
# minutes of routing on "can't read report_dirt", and one on r19's on
# 'invalid command name "}"'. Violations that remain are reported, not
# chased: in run r21, passes that cleared the violations' nets and routed
# again (each a whole routing) went from 1 to 3 violations in round 1 and
# from 3 to 13 in round 2, and rerouted a clock net.
#
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch (u_crossbar.u_x1_0.entry1[41]_reg/SI in a
# trial on run r21's routed top). That pin's net loses its wires and the
# routing starts again, up to eco_access_retries times.
set eco_access_retries 4
for {set attempt 0} {1} {incr attempt} {
    file delete -force $report_dir/12_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/12_drc.rpt \
        -droute_end_iter $detail_route_iterations -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= $eco_access_retries} {
        puts $::errorInfo
        write_db $build_dir/12_eco_route_error.odb
        utl::error FLW 105 "detailed routing stopped: $message; the database is in 12_eco_route_error.odb"
    }
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 108 "no pin $pin for DRT-1231"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend lines "ECO round $round: routing stopped on $pin (DRT-1231), [$net getName] cleared"
    }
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
