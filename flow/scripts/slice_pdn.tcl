# Slice power grid

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/power.tcl

read_timing_views SS
read_db $build_dir/2_floorplan.odb

# Supply nets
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

# Macro straps
# Each macro gets dense M5 straps over its M4 pin bars, because the core
# straps alone leave a narrow SRAM with one VDD strap.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set width [expr {[$box getDX] / double([[ord::get_db_block] getDefUnits])}]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    set span [expr {$width - $macro_pin_clearance - $macro_strap_clearance}]
    set straps [expr {int(floor(($span - $macro_strap_width) / $macro_strap_pitch)) + 1}]
    if {$pins_west} {
        set offset [expr {$macro_halo_pdn + $macro_pin_clearance}]
    } else {
        set offset [expr {$macro_halo_pdn + $macro_strap_clearance}]
    }
    define_pdn_grid -name macro_$name -voltage_domains CORE -macro -instances $name \
        -halo [list $macro_halo_pdn $macro_halo_pdn $macro_halo_pdn $macro_halo_pdn]
    add_pdn_stripe -grid macro_$name -layer M5 -width $macro_strap_width \
        -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $offset \
        -number_of_straps $straps -starts_with POWER
    add_pdn_connect -grid macro_$name -layers {M4 M5}
}

pdngen

# Odd M4 via pads
# The kit's rule M4.W.3 forbids an M4 shape whose height is an even multiple
# of 24 nm, and pdngen's macro vias take the 96 nm height of the macro pin
# (4,534 such pads in run r17). Each such via gets a variant with its M4 pad
# 24 nm shorter. Cuts that the shorter pad no longer encloses by 11 nm are
# dropped, and a via left without a cut gets one row on the pad's centre
# line. A taller pad is no choice, because the macro's M4 is obstruction all
# round its pin.
proc odd_m4_pads {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m4 [$tech findLayer M4]
    set v4 [$tech findLayer V4]
    set unit 24
    set enclosure 11
    set variants {}
    foreach via [$block getVias] {
        set pad ""
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m4} {
                set pad $box
            }
        }
        if {$pad eq ""} {
            continue
        }
        set height [expr {[$pad yMax] - [$pad yMin]}]
        if {$height % (2 * $unit) != 0} {
            continue
        }
        set low [expr {[$pad yMin] + $unit / 2}]
        set high [expr {[$pad yMax] - $unit / 2}]
        set variant [odb::dbVia_create $block "[$via getName]_odd_m4"]
        set kept 0
        set cut_left ""
        set cut_right ""
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq $m4} {
                odb::dbBox_create $variant $m4 [$box xMin] $low [$box xMax] $high
            } elseif {$layer eq $v4} {
                set cut_left [expr {$cut_left eq "" ? [$box xMin] : min($cut_left, [$box xMin])}]
                set cut_right [expr {$cut_right eq "" ? [$box xMax] : max($cut_right, [$box xMax])}]
                if {[$box yMin] >= $low + $enclosure && [$box yMax] <= $high - $enclosure} {
                    odb::dbBox_create $variant $v4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr kept
                }
            } else {
                odb::dbBox_create $variant $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        if {$kept == 0} {
            set middle [expr {($low + $high) / 2}]
            odb::dbBox_create $variant $v4 $cut_left [expr {$middle - $unit / 2}] \
                $cut_right [expr {$middle + $unit / 2}]
        }
        dict set variants [$via getName] $variant
    }
    set swapped 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![dict exists $variants [$via getName]]} {
                    continue
                }
                set bbox [$via getBBox]
                set x [expr {[$box xMin] - [$bbox xMin]}]
                set y [expr {[$box yMin] - [$bbox yMin]}]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire [dict get $variants [$via getName]] $x $y $shape
                incr swapped
            }
        }
    }
    puts "M4 pads made odd: [dict size $variants] vias, $swapped placed"
}
odd_m4_pads

# M6 supply lines
# These lines are drawn by script, because pdngen finds no legal via between
# a 0.12 um M5 strap and a 0.032 um M6 line, though the fixed VIA56 fits
# both. Each line is also a supply pin of the slice.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set core [$block getCoreArea]
set track_offset 0.016
set track_pitch 0.064
set line_step [expr {round($m6_pitch / $track_pitch)}]
set half_width [expr {round($m6_width * $dbu / 2)}]
set cut_offset [expr {round(0.029 * $dbu)}]

# First VDD track
set first_track [expr {int(ceil(([$core yMin] / double($dbu) - $track_offset) / $track_pitch))}]
while {($first_track - $m6_power_phase) % $reserved_every != 0} {
    incr first_track
}

# Lines with their vias and pins
set line_count 0
foreach net_name [list $power_net $ground_net] shift {0 1} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend straps $box
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    for {set track [expr {$first_track + $shift}]} \
        {$track_offset + $track * $track_pitch + $m6_width < [$core yMax] / double($dbu)} \
        {incr track $line_step} {
        set y [expr {round(($track_offset + $track * $track_pitch) * $dbu)}]
        set crossings {}
        foreach strap $straps {
            if {[$strap yMin] <= $y - $half_width && [$strap yMax] >= $y + $half_width} {
                lappend crossings [expr {([$strap xMin] + [$strap xMax]) / 2}]
            }
        }
        if {[llength $crossings] == 0} {
            continue
        }
        odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half_width}] \
            [$core xMax] [expr {$y + $half_width}] STRIPE
        foreach x $crossings {
            odb::dbSBox_create $swire $via [expr {$x - $cut_offset}] $y STRIPE
            odb::dbSBox_create $swire $via [expr {$x + $cut_offset}] $y STRIPE
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half_width}] \
            [$core xMax] [expr {$y + $half_width}]
        $pin setPlacementStatus FIRM
        incr line_count
    }
}
puts "M6 supply lines: $line_count"

# Grid checks
check_supply_pins
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -error_file $report_dir/3_grid_$net.txt
}

save_checkpoint 3_pdn
