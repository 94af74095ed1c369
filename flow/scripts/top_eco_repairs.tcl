# Top ECO repairs

# Pins near their slew limit
proc slew_pins {share} {
    utl::teeStringBegin
    report_check_types -max_slew -max_count 500 -digits 4
    set report [utl::teeStringEnd]
    set pins {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
            continue
        }
        if {$slew >= $share * $limit} {
            lappend pins [list $pin $limit $slew]
        }
    }
    return $pins
}

# Net split point
proc split_point {net driver_xy sink_xy blocked} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set count [llength $boxes]
    if {$count == 0} {
        return {}
    }
    set centres {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set from_driver [guide_distances $boxes $centres [nearest_box $centres $driver_xy]]
    set from_sink [guide_distances $boxes $centres [nearest_box $centres $sink_xy]]
    set best {}
    set best_cost 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set to_driver [lindex $from_driver $i]
        set to_sink [lindex $from_sink $i]
        if {$to_driver < 0 || $to_sink < 0} {
            continue
        }
        if {$cx <= [$core xMin] || $cx >= [$core xMax] || $cy <= [$core yMin] || $cy >= [$core yMax]} {
            continue
        }
        # A centre just inside a block's halo moves out to the nearest side
        set point [off_blocks $cx $cy $blocked $::eco_split_snap]
        if {$point eq ""} {
            continue
        }
        lassign $point cx cy
        set cost [expr {abs($to_driver - $to_sink)}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $cx $cy]
            set best_cost $cost
        }
    }
    return $best
}

# Nearest point off the blocked areas
proc off_blocks {x y blocked reach} {
    foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set best {}
        foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
            [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
            lassign $candidate nx ny
            set length [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$length <= $reach && ($best eq "" || $length < [lindex $best 2])} {
                set best [list $nx $ny $length]
            }
        }
        if {$best eq ""} {
            return {}
        }
        lassign $best nx ny
        foreach other $blocked {
            lassign $other ox0 oy0 ox1 oy1
            if {$nx >= $ox0 && $nx <= $ox1 && $ny >= $oy0 && $ny <= $oy1} {
                return {}
            }
        }
        return [list $nx $ny]
    }
    return [list $x $y]
}

proc nearest_box {centres xy} {
    lassign $xy x y
    set best 0
    set best_distance -1
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Guide distances (Dijkstra)
proc guide_distances {boxes centres origin} {
    set count [llength $boxes]
    set distances [lrepeat $count -1]
    set done [lrepeat $count 0]
    lset distances $origin 0
    while {1} {
        set current -1
        for {set i 0} {$i < $count} {incr i} {
            set d [lindex $distances $i]
            if {![lindex $done $i] && $d >= 0 && ($current < 0 || $d < [lindex $distances $current])} {
                set current $i
            }
        }
        if {$current < 0} {
            break
        }
        lset done $current 1
        lassign [lindex $boxes $current] ax0 ay0 ax1 ay1
        lassign [lindex $centres $current] acx acy
        set base [lindex $distances $current]
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} {
                continue
            }
            lassign [lindex $boxes $i] bx0 by0 bx1 by1
            if {$bx0 > $ax1 || $ax0 > $bx1 || $by0 > $ay1 || $ay0 > $by1} {
                continue
            }
            lassign [lindex $centres $i] bcx bcy
            set d [expr {$base + abs($bcx - $acx) + abs($bcy - $acy)}]
            set old [lindex $distances $i]
            if {$old < 0 || $d < $old} {
                lset distances $i $d
            }
        }
    }
    return $distances
}

# Slew buffers at split points
proc split_slew_nets {margin buffer_cell halo} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        utl::error FLW 110 "no master $buffer_cell"
    }
    set grow [expr {round($halo * $dbu)}]
    set ::eco_split_snap [expr {round($::eco_split_reach * $dbu)}]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    set done {}
    set unsplit 0
    set ::eco_split_serial 0
    foreach item [slew_pins [expr {1.0 - $margin / 100.0}]] {
        lassign $item pin limit slew
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} {
            continue
        }
        set sta_net [get_nets -quiet -of_objects $sta_pin]
        if {$sta_net eq ""} {
            continue
        }
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || [dict exists $done [$net getName]] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [get_property $sta_pin direction] ne "input"} {
            continue
        }
        set sink [sta::sta_to_db_pin $sta_pin]
        if {$sink eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        lassign [$sink getAvgXY] found sx sy
        set point [split_point $net [list $dx $dy] [list $sx $sy] $blocked]
        if {$point eq ""} {
            incr unsplit
            puts "ECO: no place on the route of [$net getName] for a slew buffer"
            continue
        }
        # Names go on from an earlier round's, because a second round that
        # began again at eco_slew_0 stopped on a net that already existed.
        while {[$block findNet eco_slew_$::eco_split_serial] ne "NULL"} {
            incr ::eco_split_serial
        }
        set name eco_slew_$::eco_split_serial
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set feed [odb::dbNet_create $block $name]
        $driver disconnect
        $driver connect $feed
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        dict set done [$net getName] 1
        puts [format "ECO: %s split at (%.1f, %.1f) um for %s at %.1f ps" [$net getName] \
            [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] $pin $slew]
    }
    puts "ECO: [dict size $done] nets split for slew, $unsplit with no place on their route"
    return [dict size $done]
}

# Leaf clock driver sizing
proc size_clock_leaf_drivers {limit buffers} {
    set sized {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[dict exists $sized $name]} {
            continue
        }
        set index [lsearch -exact $buffers [get_property $inst ref_name]]
        if {$index < 0 || $index == [llength $buffers] - 1} {
            set db_net [sta::sta_to_db_net $net]
            if {[llength [far_clock_loads $db_net $::leaf_reach]] > 0} {
                dict set sized $name 1
                lappend ::eco_clock_far_nets [$db_net getName]
                puts [format "ECO: clock pin %s at %.1f ps, far buffers of %s to move behind a buffer of their own" \
                    [get_full_name $pin] $slew $name]
            } else {
                puts [format "ECO: clock pin %s at %.1f ps, driver %s not sized" [get_full_name $pin] $slew $name]
            }
            continue
        }
        replace_cell $name [lindex $buffers [expr {$index + 1}]]
        dict set sized $name 1
        puts [format "ECO: clock pin %s at %.1f ps, driver %s sized up" [get_full_name $pin] $slew $name]
    }
    puts "ECO: [dict size $sized] leaf clock drivers sized up for clock-pin slew"
    return [dict size $sized]
}

# Far clock loads
# A leaf clock net that also feeds buffers beyond the leaf reach carries
# their wire to its registers (93 to 133 ps of clock-pin slew at SS in run
# r26). The func pass names such nets and the route pass splits them,
# because the extraction that the timing passes read has no wire for a new
# net.
proc far_clock_loads {net reach} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > $reach * $dbu} {
            lappend far $iterm
        }
    }
    return $far
}

# Far buffer split
proc split_far_clock_loads {net buffer_cell reach} {
    set block [ord::get_db_block]
    set far [far_clock_loads $net $reach]
    if {[llength $far] == 0} {
        return 0
    }
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        utl::error FLW 111 "no master $buffer_cell"
    }
    set name [$net getName]_eco_far
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 112 "net $name exists already"
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set far_net [odb::dbNet_create $block $name]
    $far_net setSigType CLOCK
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "ECO: %d far buffers of clock net %s moved to %s" [llength $far] [$net getName] $name]
    return [llength $far]
}

# Clock pins of the port registers, the registers next to a port
proc port_register_clock_pins {} {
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
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![dict exists $cells [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            lappend pins $clock
        }
    }
    return $pins
}

# Trim buffer on a clock pin's path, through buffers and clock gates
proc trim_buffer_above {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *_trim_*_buffer [$inst getName]] && [string match BUF* $master]} {
            return $inst
        }
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Port registers late at SS lose the trim buffer on their clock path. Its
# loads join its input net, and the pins are listed for the route pass.
proc bypass_late_trims {window path} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach iterm [port_register_clock_pins] {
        set times [clock_arrivals [get_pins "[[$iterm getInst] getName]/CLK"]]
        if {[dict exists $times slow]} {
            dict set arrivals $iterm [dict get $times slow]
        }
    }
    if {![dict size $arrivals]} {
        utl::error FLW 114 "no port register has a clock arrival at SS"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set trims {}
    dict for {iterm arrival} $arrivals {
        if {$arrival <= $mean + $window} {
            continue
        }
        set trim [trim_buffer_above $iterm]
        if {$trim ne ""} {
            dict set trims [$trim getName] $trim
        }
    }
    set moved {}
    dict for {name trim} $trims {
        set input [[$trim findITerm A] getNet]
        set output [[$trim findITerm Y] getNet]
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $trim} {
                continue
            }
            $iterm disconnect
            $iterm connect $input
            lappend moved "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
            incr loads
        }
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $output
        puts [format "ECO: trim buffer %s taken out, %d loads on %s" $name $loads [$input getName]]
    }
    # A trim buffer below another one was moved, then taken out
    set kept {}
    foreach entry $moved {
        if {[$block findInst [lindex $entry 0]] ne "NULL"} {
            lappend kept $entry
        }
    }
    set fh [open $path w]
    puts $fh [join $kept "\n"]
    close $fh
    puts [format "ECO: port registers %d, mean clock arrival at SS %.1f ps; trim buffers taken out: %d" \
        [dict size $arrivals] $mean [dict size $trims]]
    return [dict size $trims]
}
