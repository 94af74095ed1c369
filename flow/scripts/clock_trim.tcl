# Top sclk leaf trimming

# Register clock pins of a net
proc trim_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc trim_arrival {pin corner} {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals $corner]} {
        utl::error FLW 84 "no clock arrival at [get_full_name $pin] at $corner"
    }
    return [dict get $arrivals $corner]
}

# Leaf nets of a clock
proc trim_leaves {clock} {
    set leaves {}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set pins [trim_register_pins $net]
        if {[llength $pins] == 0} {
            continue
        }
        set clocks [get_property [lindex $pins 0] clocks]
        if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        lappend leaves [list $net $driver $pins]
    }
    return $leaves
}

proc trim_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Clock input of a leaf driver
proc trim_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    utl::error FLW 85 "leaf driver [$inst getName] has no clock input"
}

# Ungated nets below a net
proc trim_ungated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets {*}[trim_ungated_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

# Head net of a subtree
proc trim_root_net {inst} {
    set net [[trim_clock_input $inst] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc trim_subtree_candidates {root} {
    if {[dict exists $::trim_candidates $root]} {
        return [dict get $::trim_candidates $root]
    }
    set candidates {}
    foreach net [trim_ungated_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        # Buffers placed in this round have no arrival yet and are left out
        set arrivals [clock_arrivals [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {![dict exists $arrivals slow]} {
            continue
        }
        lassign [$driver getAvgXY] found node_x node_y
        lappend candidates [list $net [dict get $arrivals slow] $node_x $node_y]
    }
    dict set ::trim_candidates $root $candidates
    return $candidates
}

# Clock gate above a leaf
proc trim_gate_of {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return $inst
    }
    set driver [[trim_root_net $inst] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
    }
    return ""
}

# Delay buffers ahead of a clock input
proc trim_pad {inst count prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set input [trim_clock_input $inst]
    set feed [$input getNet]
    lassign [$input getAvgXY] found x y
    $input disconnect
    set previous $feed
    for {set i 0} {$i < $count} {incr i} {
        set name ${prefix}_[incr ::trim_serial]
        set buffer [odb::dbInst_create $block [$db findMaster $::trim_buffer] ${name}_buffer]
        set next [odb::dbNet_create $block $name]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $next
    }
    $input connect $previous
}

# One trimming round
proc trim_round {clock prefix} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set db [ord::get_db]
    set leaves [trim_leaves $clock]
    set all {}
    set leaf_means {}
    foreach leaf $leaves {
        lassign $leaf net driver pins
        set times {}
        foreach pin $pins {
            lappend times [trim_arrival $pin slow]
        }
        lappend all {*}$times
        lappend leaf_means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set target [trim_median $all]
    set padded 0
    set moved 0
    set late 0
    set dbu [$block getDefUnits]

    # A clock gate whose leaves all come early is padded at its clock input,
    # and its leaves wait for the next round. Padding below the gate left its
    # enable check early, and req5_valid missed it by 86.4 ps at SS (run r19).
    set gate_short {}
    foreach leaf $leaves mean $leaf_means {
        set gate [trim_gate_of [[lindex $leaf 1] getInst]]
        if {$gate eq ""} {
            continue
        }
        set short [expr {$target - $mean}]
        if {![dict exists $gate_short $gate] || $short < [dict get $gate_short $gate]} {
            dict set gate_short $gate $short
        }
    }
    set gates_padded {}
    dict for {gate short} $gate_short {
        set count [expr {int($short / $::trim_buffer_delay)}]
        if {$short > $::trim_window && $count >= 1} {
            trim_pad $gate $count $prefix
            dict set gates_padded $gate $count
        }
    }

    # Candidate feeds of each subtree
    set ::trim_candidates {}
    foreach leaf $leaves mean $leaf_means {
        lassign $leaf net driver pins
        set inst [$driver getInst]
        set gate [trim_gate_of $inst]
        if {$gate ne "" && [dict exists $gates_padded $gate]} {
            continue
        }
        if {$mean < $target - $::trim_window} {
            # Early leaf, padded
            set count [expr {int(($target - $mean) / $::trim_buffer_delay)}]
            if {$count < 1} {
                continue
            }
            trim_pad $inst $count $prefix
            incr padded
        } elseif {$mean > $target + $::trim_window && [string match BUF* [[$inst getMaster] getName]]} {
            # A late leaf buffer moves to the net in its subtree that lands
            # its registers nearest the median. Sizing it up made it later
            # still, because the delay is in its feed wire.
            set candidates [trim_subtree_candidates [trim_root_net $inst]]
            set input [trim_clock_input $inst]
            set feed [$input getNet]
            set input_arrival [trim_arrival [get_pins [$inst getName]/[[$input getMTerm] getName]] slow]
            set below [expr {$mean - $input_arrival}]
            lassign [$input getAvgXY] found x y
            set below_nets [trim_ungated_nets [[$inst getFirstOutput] getNet]]
            set best ""
            set best_cost [expr {abs($mean - $target)}]
            foreach candidate $candidates {
                lassign $candidate net arrival node_x node_y
                if {$net eq $feed || $net in $below_nets} {
                    continue
                }
                set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
                if {$distance > $::trim_move_distance} {
                    continue
                }
                set predicted [expr {$arrival + $::feed_wire_delay * $distance + $below}]
                set cost [expr {abs($predicted - $target) + $::feed_distance_weight * $distance}]
                if {$cost < $best_cost - $::trim_window} {
                    set best $net
                    set best_cost $cost
                }
            }
            if {$best ne ""} {
                $input disconnect
                $input connect $best
                incr moved
            } else {
                incr late
            }
        } elseif {$mean > $target + $::trim_window} {
            incr late
        }
    }
    puts [format "clock trim %s: %d leaves of %s, median register arrival %.1f ps at SS; %d clock gates padded, %d leaves padded, %d moved, %d late left" \
        $prefix [llength $leaves] $clock $target [dict size $gates_padded] $padded $moved $late]
    return [expr {[dict size $gates_padded] + $padded + $moved}]
}

# Trimming rounds
# The tree builder leaves the register arrivals spread far wider than the
# port registers' skew limit. New buffers and nets are named
# clock_STAGE_trim_ROUND_N, because a name that starts with the stage's digit
# is no Verilog identifier (run r17).
proc trim_clock_leaves {clock parasitics stage rounds} {
    set ::trim_serial 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed [trim_round $clock clock_${stage}_trim_$round]
        detailed_placement
        estimate_parasitics $parasitics
        if {$changed == 0} {
            break
        }
    }
}
