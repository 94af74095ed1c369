# Manufacturability rules at build time

source $::env(FLOW_DIR)/scripts/session.tcl

read_timing_views SS
read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Reserved tracks
# Each reserved track gets a minimum-width obstruction over the whole die,
# so that the router spaces wires from it as from a real wire.
set layer [$tech findLayer $reserved_layer]
set width [$layer getWidth]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set grid [$block findTrackGrid $layer]
if {$horizontal} {
    set tracks [$grid getGridY]
} else {
    set tracks [$grid getGridX]
}
set reserved {}
set reserved_low {}
set reserved_high {}
for {set i $reserved_phase} {$i < [llength $tracks]} {incr i $reserved_every} {
    set centre [lindex $tracks $i]
    set low [expr {$centre - $width / 2}]
    set high [expr {$centre + $width / 2}]
    if {$horizontal} {
        odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    } else {
        odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
    }
    lappend reserved $low $high
    lappend reserved_low $low
    lappend reserved_high $high
}

# Supply shapes near reserved tracks
proc required_spacing {layer shape_width} {
    if {$shape_width > [$layer getWidth]} {
        return [expr {round(0.072 * [[ord::get_db_block] getDefUnits])}]
    }
    return [$layer getSpacing]
}

# Clash count
set clashes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $layer} {
                        lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $shapes {
                lassign $shape x0 y0 x1 y1
                if {$horizontal} {
                    set low $y0
                    set high $y1
                } else {
                    set low $x0
                    set high $x1
                }
                set space [required_spacing $layer [expr {min($x1 - $x0, $y1 - $y0)}]]
                set index [lsearch -sorted -integer -bisect $reserved_low [expr {$high + $space - 1}]]
                while {$index >= 0 && [lindex $reserved_high $index] + $space > $low} {
                    incr clashes
                    incr index -1
                }
            }
        }
    }
}
if {$clashes > 0} {
    utl::error FLW 40 "$clashes supply shapes are too close to reserved $reserved_layer tracks"
}

# Clock trunk rule
set spacing {}
set widths {}
foreach {name value} $clock_rule_spacing {
    if {$name in $clock_layers} {
        lappend spacing $name $value
        lappend widths $name [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
    }
}
create_ndr -name $clock_rule -spacing $spacing -width $widths

# Padding report
set padded [padded_masters]
set fh [open $report_dir/4_rules.txt w]
puts $fh "reserved $reserved_layer tracks: [expr {[llength $reserved] / 2}] (every $reserved_every from index $reserved_phase)"
puts $fh "padded masters ($padding_sites site each side): [llength $padded]"
puts $fh "clock rule $clock_rule: spacing $spacing, width $widths"
close $fh

check_supply_pins
save_checkpoint 4_rules
