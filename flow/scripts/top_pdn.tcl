# Top power grid

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/power.tcl

read_timing_views SS
read_db $build_dir/2_floorplan.odb

add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# M6 and up are drawn by script, because pdngen finds no legal via onto a
# minimum-width line, and M6 and M7 may hold nothing wider.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Slice keep-outs and dense strips
# A dense M7 strip spans its slice only. Over the spine it would take every
# free M7 track at the column's centre, where the trunk must run between the
# slice clock buffers (run r23).
set keepouts {}
set dense_strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend dense_strips [list [expr {$centre - [um $m7_dense_half_width]}] \
            [expr {$centre + [um $m7_dense_half_width]}] [$box yMin] [$box yMax]]
        set halo [um $macro_halo]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Net shapes on a layer
proc net_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach item [$iterm getGeometries] {
            lassign $item pin_layer rect
            if {$pin_layer eq $layer} {
                lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $shapes
}

# Vias at every full crossing of two shape lists. A shape that ends inside
# the other's width is no crossing, because its via would sit off the track.
proc drop_vias {swire via lower upper pitch} {
    set count 0
    set step [um $pitch]
    foreach a $lower {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $upper {
            lassign $b bx0 by0 bx1 by1
            set x0 [expr {max($ax0, $bx0)}]
            set y0 [expr {max($ay0, $by0)}]
            set x1 [expr {min($ax1, $bx1)}]
            set y1 [expr {min($ay1, $by1)}]
            if {$x1 - $x0 < min($ax1 - $ax0, $bx1 - $bx0) || $y1 - $y0 < min($ay1 - $ay0, $by1 - $by0)} {
                continue
            }
            set columns [expr {max(1, ($x1 - $x0) / $step)}]
            set rows [expr {max(1, ($y1 - $y0) / $step)}]
            set first_x [expr {($x0 + $x1) / 2 - ($columns - 1) * $step / 2}]
            set first_y [expr {($y0 + $y1) / 2 - ($rows - 1) * $step / 2}]
            for {set i 0} {$i < $columns} {incr i} {
                for {set j 0} {$j < $rows} {incr j} {
                    odb::dbSBox_create $swire $via [expr {$first_x + $i * $step}] \
                        [expr {$first_y + $j * $step}] STRIPE
                    incr count
                }
            }
        }
    }
    return $count
}

# Line spans outside keep-outs
proc free_spans {y half x0 x1} {
    set cuts {}
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$y + $half > $by0 && $y - $half < $by1} {
            lappend cuts [list $bx0 $bx1]
        }
    }
    set spans {}
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut0 cut1
        if {$cut0 > $start} {
            lappend spans [list $start [expr {min($cut0, $x1)}]]
        }
        set start [expr {max($start, $cut1)}]
    }
    if {$start < $x1} {
        lappend spans [list $start $x1]
    }
    return $spans
}

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set m6_track_offset 16
set m6_track_pitch 64
set m7_track_offset 16
set m7_track_pitch 64
set report {}

foreach net_name [list $power_net $ground_net] shift {0 1} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]

    # M6 lines
    set straps [net_shapes $net $m5]
    set lines {}
    set half [um [expr {$m6_width / 2}]]
    set first [expr {int(ceil(([$core yMin] - $m6_track_offset) / double($m6_track_pitch)))}]
    while {($first - $m6_power_phase) % $m6_period != 0} {
        incr first
    }
    set step [expr {round($m6_pitch * $dbu / $m6_track_pitch)}]
    for {set track [expr {$first + $shift}]} {$m6_track_offset + $track * $m6_track_pitch + $half < [$core yMax]} {incr track $step} {
        set y [expr {$m6_track_offset + $track * $m6_track_pitch}]
        foreach span [free_spans $y $half [$core xMin] [$core xMax]] {
            set line [list [lindex $span 0] [expr {$y - $half}] [lindex $span 1] [expr {$y + $half}]]
            if {[drop_vias $swire [$tech findVia VIA56] $straps [list $line] 1.0] > 0} {
                odb::dbSBox_create $swire $m6 {*}$line STRIPE
                lappend lines $line
            }
        }
    }

    # M7 lines over the core
    set m6_shapes [net_shapes $net $m6]
    set m7_lines {}
    set half [um [expr {$m7_width / 2}]]
    set first [expr {int(ceil(([$core xMin] - $m7_track_offset) / double($m7_track_pitch)))}]
    while {($first - $m7_power_phase) % $reserved_every != 0} {
        incr first
    }
    set step [expr {round($m7_pitch * $dbu / $m7_track_pitch)}]
    set dense_lines 0
    for {set track [expr {$first + $shift}]} {$m7_track_offset + $track * $m7_track_pitch + $half < [$core xMax]} {incr track $step} {
        set x [expr {$m7_track_offset + $track * $m7_track_pitch}]
        set line [list [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax]]
        odb::dbSBox_create $swire $m7 {*}$line STRIPE
        lappend m7_lines $line

        # Dense strip line
        set x [expr {$x + $step / 2 * $m7_track_pitch}]
        foreach strip $dense_strips {
            lassign $strip x0 x1 y0 y1
            if {$x >= $x0 && $x <= $x1 && $x + $half < [$core xMax]} {
                set line [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
                odb::dbSBox_create $swire $m7 {*}$line STRIPE
                lappend m7_lines $line
                incr dense_lines
            }
        }
    }
    set landings [drop_vias $swire [$tech findVia VIA67] $m6_shapes $m7_lines 1.0]

    # M8 straps across the core
    # A VIA78's M8 shape is wider than its M7 line, so on an M7 line within
    # 27 nm of the core's edge it stood a few nanometres past the strap's
    # end, and the steps it left broke M8's 40 nm feature length. The straps
    # therefore reach past the core's edge to the outermost via's M8 shape.
    set strap_x0 [$core xMin]
    set strap_x1 [$core xMax]
    foreach box [[$tech findVia VIA78] getBoxes] {
        if {[$box getTechLayer] eq $m8} {
            foreach line $m7_lines {
                set centre [expr {([lindex $line 0] + [lindex $line 2]) / 2}]
                set strap_x0 [expr {min($strap_x0, $centre + [$box xMin])}]
                set strap_x1 [expr {max($strap_x1, $centre + [$box xMax])}]
            }
        }
    }
    set m8_straps {}
    set half [um [expr {$m8_width / 2}]]
    for {set y [expr {[$core yMin] + [um [expr {$m8_pitch / 4 + $shift * $m8_pitch / 2}]]}]} \
        {$y + $half < [$core yMax]} {incr y [um $m8_pitch]} {
        set strap [list $strap_x0 [expr {$y - $half}] $strap_x1 [expr {$y + $half}]]
        odb::dbSBox_create $swire $m8 {*}$strap STRIPE
        lappend m8_straps $strap
    }
    set m78 [drop_vias $swire [$tech findVia VIA78] $m7_lines $m8_straps $m78_cut_pitch]

    # M9 straps and bumps
    set m9_straps {}
    set bumps {}
    set half [um [expr {$m9_width / 2}]]
    set column 0
    for {set x [expr {[$die xMin] + [um [expr {$bump_column_pitch / 2}]]}]} {$x < [$die xMax]} \
        {incr x [um $bump_column_pitch]} {
        if {$column % 2 == $shift} {
            foreach offset $m9_offsets {
                set centre [expr {$x + [um $offset]}]
                if {$centre - $half < [$core xMin] || $centre + $half > [$core xMax]} {
                    continue
                }
                set strap [list [expr {$centre - $half}] [$core yMin] [expr {$centre + $half}] [$core yMax]]
                odb::dbSBox_create $swire $m9 {*}$strap STRIPE
                lappend m9_straps $strap
            }
            for {set y [expr {[$die yMin] + [um [expr {$bump_row_pitch / 2}]]}]} {$y < [$die yMax]} \
                {incr y [um $bump_row_pitch]} {
                lappend bumps [list $x $y]
            }
        }
        incr column
    }
    set m89 [drop_vias $swire [$tech findVia VIA89] $m8_straps $m9_straps $m89_cut_pitch]

    # Bump sites as IR sources
    if {$net_name eq $power_net} {
        set voltage $ir_voltage
    } else {
        set voltage 0
    }
    set fh [open $build_dir/bumps_$net_name.loc w]
    foreach bump $bumps {
        lassign $bump x y
        puts $fh [format "%.3f, %.3f, %.3f, %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $bump_size $voltage]
    }
    close $fh
    lappend report "$net_name: [llength $lines] M6 lines, [llength $m7_lines] M7 lines ($dense_lines of them in the dense strips) with $landings landing vias,\
[llength $m8_straps] M8 straps from x = [format %.3f [expr {$strap_x0 / double($dbu)}]] to [format %.3f [expr {$strap_x1 / double($dbu)}]] um with $m78 vias, [llength $m9_straps] M9 straps with $m89 vias, [llength $bumps] bumps"
}

set fh [open $report_dir/3_pdn.txt w]
puts $fh [join $report "\n"]
close $fh
puts [join $report "\n"]

# Grid checks
# The top has no supply pins, because the bumps feed it.
check_supply_pins
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -dont_require_terminals -error_file $report_dir/3_grid_$net.txt
}

save_checkpoint 3_pdn
