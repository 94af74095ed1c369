# Reserved tracks and the layout shapes around them

# Reserved layer, spacing and phase of a level, as the rules give them
proc level_reserved_rule {level} {
    set rules [interp create]
    $rules eval [list set design $level]
    $rules eval [list source $::env(FLOW_DIR)/config/rules.tcl]
    set rule [$rules eval {list $reserved_layer $reserved_every $reserved_phase}]
    interp delete $rules
    return $rule
}

# Centres of the reserved tracks of one layer, from the block's track grid
proc reserved_track_centres {block layer every phase} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no track grid on [$layer getName]"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    if {[llength $tracks] <= $phase || $every < 1} {
        error "no reserved tracks on [$layer getName]"
    }
    set reserved {}
    for {set index $phase} {$index < [llength $tracks]} {incr index $every} {
        lappend reserved [lindex $tracks $index]
    }
    return $reserved
}

# Via shapes on one layer
proc via_boxes {via x y layer} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# A box of a master, placed as the instance is
proc placed_box {inst box} {
    lassign $box bx0 by0 bx1 by1
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0 {return [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]}
        MX {return [list [expr {$x + $bx0}] [expr {$y + $height - $by1}] [expr {$x + $bx1}] [expr {$y + $height - $by0}]]}
        MY {return [list [expr {$x + $width - $bx1}] [expr {$y + $by0}] [expr {$x + $width - $bx0}] [expr {$y + $by1}]]}
        R180 {return [list [expr {$x + $width - $bx1}] [expr {$y + $height - $by1}] \
                  [expr {$x + $width - $bx0}] [expr {$y + $height - $by0}]]}
        default {error "[$inst getName] has orientation [$inst getOrient], which the check does not place"}
    }
}

# Every shape of a block on one layer: routed and special wires and vias,
# pins, fill, and the pins and obstructions of instances whose master is not
# skipped. Blockages are not shapes. Each item is {kind owner x0 y0 x1 y1}.
proc layer_shapes {block layer {skipped_masters {}}} {
    set shapes {}
    set wire_paths [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set wire_shape [odb::dbWirePathShape]

    # Routed shapes, pins and fill
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire_paths begin $wire
            while {[$wire_paths getNextPath $wire_path]} {
                while {[$wire_paths getNextShape $wire_shape]} {
                    set shape [$wire_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        foreach box [via_boxes $via {*}[$shape getViaXY] $layer] {
                            lappend shapes [list via [$net getName] {*}$box]
                        }
                    } elseif {[$shape getTechLayer] eq $layer} {
                        lappend shapes [list wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach via_box [via_boxes $via {*}[$box getViaXY] $layer] {
                        lappend shapes [list "special via" [$net getName] {*}$via_box]
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend shapes [list "special wire" [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend shapes [list pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach fill [$block getFills] {
        if {[$fill getTechLayer] eq $layer} {
            set box [$fill getRect]
            lappend shapes [list fill fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Instance pins and obstructions
    set master_shapes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $skipped_masters} {
            continue
        }
        if {![dict exists $master_shapes $master]} {
            set boxes {}
            set geometry {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend geometry {*}[$mpin getGeometry]
                }
            }
            lappend geometry {*}[$master getObstructions]
            foreach box $geometry {
                if {[$box isVia]} {
                    lappend boxes {*}[via_boxes [$box getTechVia] {*}[$box getViaXY] $layer]
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set master_shapes $master $boxes
        }
        foreach box [dict get $master_shapes $master] {
            lappend shapes [list "instance shape" [$inst getName] {*}[placed_box $inst $box]]
        }
    }
    return $shapes
}

# Hard slices of the top, with their own database
proc slice_instances {block slice_block} {
    set slices {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne [$slice_block getName]} {
            continue
        }
        set die [$slice_block getDieArea]
        if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$master getWidth] || [$die yMax] != [$master getHeight]} {
            error "[$slice_block getName]'s die is not the outline of its master in [$block getName]"
        }
        lappend slices $inst
    }
    if {[llength $slices] == 0} {
        error "[$block getName] has no instance of [$slice_block getName]"
    }
    return $slices
}

# Reserved wires of a level
# A reserved wire is a minimum-width wire on a reserved track, as
# {layer centre low high} with its run from low to high along the track. The
# level's own tracks run across its die. At the top the slice's reserved
# tracks run over each slice instance, from the slice's own track grid.
proc reserved_wires {block level {slice_block NULL}} {
    set tech [[$block getDb] getTech]
    set die [$block getDieArea]
    set wires {}
    lassign [level_reserved_rule $level] name every phase
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no reserved layer $name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set run [list [$die xMin] [$die xMax]]
    } else {
        set run [list [$die yMin] [$die yMax]]
    }
    foreach centre [reserved_track_centres $block $layer $every $phase] {
        lappend wires [list $name $centre {*}$run]
    }
    if {$slice_block eq "NULL"} {
        return $wires
    }

    # Slice tracks in the top's coordinates
    if {[[$slice_block getDb] getDbuPerMicron] != [[$block getDb] getDbuPerMicron]} {
        error "[$slice_block getName] and [$block getName] have different database units"
    }
    lassign [level_reserved_rule [$slice_block getName]] name every phase
    set slice_layer [[[$slice_block getDb] getTech] findLayer $name]
    if {$slice_layer eq "NULL"} {
        error "no reserved layer $name in [$slice_block getName]"
    }
    set horizontal [expr {[$slice_layer getDirection] eq "HORIZONTAL"}]
    set slice_die [$slice_block getDieArea]
    set centres [reserved_track_centres $slice_block $slice_layer $every $phase]
    foreach inst [slice_instances $block $slice_block] {
        foreach centre $centres {
            if {$horizontal} {
                lassign [placed_box $inst [list [$slice_die xMin] $centre [$slice_die xMax] $centre]] low placed high
            } else {
                lassign [placed_box $inst [list $centre [$slice_die yMin] $centre [$slice_die yMax]]] placed low - high
            }
            lappend wires [list $name $placed $low $high]
        }
    }
    return $wires
}

# Shapes of the slices placed in the top
proc slice_shapes {block slice_block layer_name} {
    set layer [[[$slice_block getDb] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        return {}
    }
    set own [layer_shapes $slice_block $layer]
    set shapes {}
    foreach inst [slice_instances $block $slice_block] {
        foreach shape $own {
            lassign $shape kind owner
            lappend shapes [list $kind "[$inst getName]/$owner" {*}[placed_box $inst [lrange $shape 2 5]]]
        }
    }
    return $shapes
}
