# Top bump columns on the routed database (stage 12_bumps)
#
# The M9 straps, their M8 to M9 vias and the bump sites move to the columns
# that bump_columns.tcl gives, on the slices' centre lines. M9 and its vias
# to M8 carry only power, so no signal wire is touched, and the M8 straps and
# everything below them stay as the grid stage drew them. The cut pitch,
# strap width and offsets are those of the grid stage (config/power.tcl), and
# the via rule is the grid stage's drop_vias, repeated here.
#
# Reads 12_slew.odb and writes 12_bumps.odb, the final checkpoint and the bump
# sites under bumps/.

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/power.tcl
source $flow_dir/scripts/bump_columns.tcl

read_db $build_dir/12_slew.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Vias where two shapes cross, as in top_pdn.tcl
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

lassign [bump_columns $block $bump_column_pitch] pitch columns
set report [list [format "bump columns every %.3f um, %d columns from x = %.3f um" \
    [expr {$pitch / double($dbu)}] [llength $columns] [expr {[lindex $columns 0] / double($dbu)}]]]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
file mkdir $build_dir/bumps
foreach net_name [list $power_net $ground_net] shift {0 1} {
    set net [$block findNet $net_name]

    # Old M9 straps and M8 to M9 vias out
    set doomed {}
    set m8_straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via ne "NULL" && [$via getName] eq "VIA89"} {
                    lappend doomed $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend doomed $box
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $m8_straps] == 0} {
        utl::error FLW 143 "$net_name has no M8 strap"
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
    }

    # New M9 straps and bump sites
    set swire [odb::dbSWire_create $net ROUTED]
    set m9_straps {}
    set bumps {}
    set half [um [expr {$m9_width / 2}]]
    set column 0
    foreach x $columns {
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
    set m89 [drop_vias $swire $via89 $m8_straps $m9_straps $m89_cut_pitch]

    # Bump sites as IR sources
    set voltage [expr {$net_name eq $power_net ? $ir_voltage : 0}]
    set fh [open $build_dir/bumps/bumps_$net_name.loc w]
    foreach bump $bumps {
        lassign $bump x y
        puts $fh [format "%.3f, %.3f, %.3f, %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $bump_size $voltage]
    }
    close $fh
    lappend report "$net_name: [llength $doomed] M9 shapes and M8 to M9 vias taken out;\
[llength $m9_straps] M9 straps with $m89 vias, [llength $bumps] bumps"
}

# Grid checks, as in the grid stage
check_supply_pins
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -dont_require_terminals -error_file $report_dir/12_bumps_grid_$net.txt
}

write_db $build_dir/12_bumps.odb
save_checkpoint final
set fh [open $report_dir/12_bumps.txt w]
puts $fh [join $report "\n"]
close $fh
puts [join $report "\n"]
