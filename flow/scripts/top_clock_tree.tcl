# Top clock trees

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/scripts/clock_trim.tcl

read_top_corner_views
read_db $build_dir/8_scan_stitch.odb
read_constraints
apply_rules

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Slice clock pins leave the clock net while the tree is built. Left on it,
# they joined the clock gates on the builder's macro tree and missed their
# insertion budget.
set clock_port [get_full_name [get_property [get_clocks sclk] sources]]
set clock_net [[$block findBTerm $clock_port] getNet]
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $slice_clock_pin]
        if {[$iterm getNet] ne $clock_net} {
            utl::error FLW 82 "[$inst getName]/$slice_clock_pin is not on the $clock_port net"
        }
        $iterm disconnect
        lappend slice_pins $iterm
    }
}
puts "slice clock pins off the tree: [llength $slice_pins]"

# Tie cells
# Each load of a tie cell gets a separate tie cell beside it. One tie cell
# in the spine fed all 116 constant output ports' buffers, at a slew of
# 1.89 ns at SS (run r16).
foreach {cell port} [concat $tie_low $tie_high] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# Bare input port buffers
set clock_ports {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bare_inputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" \
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] input_[string map {[ _ ] _} $name]_buffer]
    set inner [odb::dbNet_create $block [$net getName]_buffered]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 2 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr bare_inputs
    puts "input $name buffered"
}
puts "input ports buffered here: $bare_inputs"
detailed_placement

# Clock gate sizing
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
}

# Clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter \
    -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
    -apply_ndr none -repair_clock_nets

# Far registers
# Registers far from their leaf buffer move to a separate buffer on the same
# net, in groups within half the reach. One buffer for all of a leaf's far
# registers gave clock-pin slews of 125.6 ps at TT against the kit's 60 ps
# (run r17).
set reach [expr {$leaf_reach * $dbu}]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}

# Far groups of each leaf net
set split 0
set far_groups 0
foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed_x seed_y members
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
                lset groups $index [list $seed_x $seed_y [concat $members [list $iterm]]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    if {[llength $groups] == 0} {
        continue
    }
    # The far buffers hang on a separate feed net, driven by a buffer beside
    # the leaf's driver, to keep their wire off the leaf net. With both on one
    # net the late clock took the port registers' hold far negative, and the
    # repair put 4,042 hold buffers into the crossbar (run r26).
    set feed_net [odb::dbNet_create $block [$net getName]_far_feed]
    $feed_net setSigType CLOCK
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $far_sink_buffer] \
        [$net getName]_far_feed_buffer]
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $feed_net
    $feed setLocation {*}[[$driver getInst] getLocation]
    $feed setPlacementStatus PLACED
    set index 0
    foreach group $groups {
        set members [lindex $group 2]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set name [$net getName]_far$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $far_sink_buffer] ${name}_buffer]
        set far_net [odb::dbNet_create $block $name]
        $far_net setSigType CLOCK
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $far_net
        }
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $far_net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr index
        incr far_groups
    }
    incr split
}
puts "far register groups: $far_groups"
puts "leaf nets split for far registers: $split"
detailed_placement

# Ungated sclk tree nets
proc ungated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets {*}[ungated_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

# Register clock pins below a net
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend pins $iterm
        } elseif {[regexp {^(BUF|ICG)} $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pins {*}[registers_below [$output getNet]]
            }
        }
    }
    return $pins
}

# Late arrival at SS
proc arrival {iterm} {
    set arrivals [clock_arrivals [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {![dict exists $arrivals slow]} {
        utl::error FLW 83 "no clock arrival at [[$iterm getInst] getName]"
    }
    return [dict get $arrivals slow]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Slice buffer feed candidates
proc feed_candidates {nets} {
    set candidates {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend candidates [list $net [arrival $driver] $x $y]
    }
    return $candidates
}

# Nearest feed to the target
proc best_feed {candidates x y target buffer_delay} {
    set dbu [[ord::get_db_block] getDefUnits]
    set best {}
    set best_cost 0
    foreach candidate $candidates {
        lassign $candidate net arrival node_x node_y
        set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
        set predicted [expr {$arrival + $buffer_delay + $::feed_wire_delay * $distance}]
        set cost [expr {abs($predicted - $target) + $::feed_distance_weight * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $net $predicted $cost]
            set best_cost $cost
        }
    }
    return $best
}

# Propagated clocks
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
sta::worst_slack_cmd max

# Slice clock buffers
# Each slice clock pin gets a buffer fed from the tree net that brings it
# nearest its target at SS. The target is the top registers' mean arrival
# less the slice's latency from its view, so that the slice's registers come
# level with the top's.
set tree [ungated_nets $clock_net]
set mean [mean_arrival [registers_below $clock_net]]
lassign [slice_latency slow] inside_min inside_max
set balanced [expr {$mean - ($inside_min + $inside_max) / 2.0}]
set target [expr {min($balanced, $slice_pin_budget - $slice_pin_margin)}]
puts [format "sclk registers: mean late arrival at SS %.1f ps; slice clock pins balanced at %.1f ps, target %.1f ps" \
    $mean $balanced $target]
set candidates [feed_candidates $tree]
foreach iterm $slice_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [best_feed $candidates $x $y $target $slice_buffer_delay] feed predicted
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slice_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # Buffer just off the pin edge
    set box [$inst getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    if {$y <= [$box yMin] + $dbu} {
        set buffer_y [expr {[$box yMin] - round(1.5 * $height)}]
    } else {
        set buffer_y [expr {[$box yMax] + round(0.5 * $height)}]
    }
    $buffer setLocation [expr {$x - $width / 2}] $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: buffer on %s, predicted %.1f ps" [$inst getName] [$feed getName] $predicted]
}

# Late far groups
# A far group hangs two buffers below its leaf. In run r27 its port registers
# came up to 78.7 ps after the port registers' mean at SS, against a 50 ps
# limit, so such groups are fed from higher in their tree.
proc port_register_pins {clock_pins} {
    set cells {}
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set name [string map {\\ {}} [get_full_name $pin]]
        set slash [string last / $name]
        if {$slash > 0} {
            dict set cells [string range $name 0 [expr {$slash - 1}]] 1
        }
    }
    set pins {}
    foreach iterm $clock_pins {
        if {[dict exists $cells [string map {\\ {}} [[$iterm getInst] getName]]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Nets above a far buffer
proc nets_above {net} {
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $nets
}

# Feeds moved up
set port_pins [port_register_pins [registers_below $clock_net]]
set port_mean [mean_arrival $port_pins]
set port_names {}
foreach iterm $port_pins {
    dict set port_names [[$iterm getInst] getName] 1
}
set refeeds {}
foreach buffer [$block getInsts] {
    if {![regexp {_far[0-9]+_buffer$} [$buffer getName]]} {
        continue
    }
    set late {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[dict exists $port_names [[$iterm getInst] getName]]} {
            lappend late $iterm
        }
    }
    if {![llength $late] || [mean_arrival $late] <= $port_mean + $port_far_window} {
        continue
    }
    set input [$buffer findITerm A]
    set delay [expr {[mean_arrival $late] - [arrival $input]}]
    lassign [$input getAvgXY] found x y
    lassign [best_feed [feed_candidates [nets_above [$input getNet]]] $x $y $port_mean $delay] feed predicted
    if {$feed ne [$input getNet]} {
        lappend refeeds [list $input $feed]
        puts [format "%s: %d port registers at %.1f ps, fed from %s, predicted %.1f ps" [$buffer getName] \
            [llength $late] [mean_arrival $late] [$feed getName] $predicted]
    }
}
foreach refeed $refeeds {
    lassign $refeed input feed
    $input disconnect
    $input connect $feed
}
set refed [llength $refeeds]
puts [format "port registers: %d, mean late arrival at SS %.1f ps; far buffers fed again: %d" \
    [llength $port_pins] $port_mean $refed]
detailed_placement
estimate_parasitics -placement

# Leaf trimming
trim_clock_leaves sclk -placement 9_cts $trim_rounds_cts

# The trunk rule goes on after the trim, so that the trim's chain nets get
# it too (run r17).
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && ([regexp {^(SDF|DFF)} [$master getName]] || [$master isBlock])} {
            set leaf 1
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule [$block findNonDefaultRule $clock_rule]
    }
}

report_top_clock_tree 9_cts_before_repair

# No buffer removal, because the resizer's UnbufferMove checks fanout and
# capacitance but not slew. In run r25 it took the repeaters off
# scan_in[12]'s 384 um wire into u_slice3, which then missed setup by
# 42.5 ps.
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent \
    -skip_buffer_removal
# At the cap the repair stops with RSZ-0060 and keeps the buffers that it
# placed, and any hold misses left are reported.
if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent} message]} {
    utl::warn FLW 74 "hold repair stopped: $message"
}
detailed_placement
# No optimize_mirroring at the top. From byte-equal inputs it mirrored a
# different number of cells in each run, and the top's routing then parted
# (run r25).
check_placement -verbose -report_file_name $report_dir/9_check_placement.txt
check_macros
global_connect
check_supply_pins

estimate_parasitics -placement
report_top_clock_tree 9_cts
save_checkpoint 9_cts
