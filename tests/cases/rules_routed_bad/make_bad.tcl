# Bad databases for the rules check, derived from the routed GOOD_DB into CASES_DIR

set design $::env(DESIGN)
source $::env(FLOW_DIR)/config/rules.tcl
set good $::env(GOOD_DB)
set cases_dir $::env(CASES_DIR)
file mkdir $cases_dir

proc open_good {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::good
    return $db
}

proc save_case {db name} {
    odb::write_db $db $::cases_dir/$name.odb
    odb::dbDatabase_destroy $db
    puts "case $name: $::cases_dir/$name.odb"
}

# One straight segment appended to a net's routing
proc add_wire {net layer x0 y0 x1 y1} {
    set scratch [odb::dbNet_create [$net getBlock] rules_case_scratch]
    set wire [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
    set target [$net getWire]
    if {$target eq "NULL"} {
        set target [odb::dbWire_create $net]
    }
    $target append $wire
    odb::dbNet_destroy $scratch
}

# Track of a layer in its direction nearest the core centre, and the
# centre's coordinate along it
proc centre_track {block layer} {
    set core [$block getCoreArea]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set target [expr {([$core yMin] + [$core yMax]) / 2}]
        set along [expr {([$core xMin] + [$core xMax]) / 2}]
    } else {
        set tracks [$grid getGridX]
        set target [expr {([$core xMin] + [$core xMax]) / 2}]
        set along [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    set index [lsearch -sorted -integer -bisect $tracks $target]
    return [list $tracks [expr {max($index, 0)}] $along]
}

# Segment of a given length along a layer's direction, centred on a point
proc segment {layer track along length} {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list [expr {$along - $length / 2}] $track [expr {$along + $length / 2}] $track]
    }
    return [list $track [expr {$along - $length / 2}] $track [expr {$along + $length / 2}]]
}

set length 5000

# Clock port's net, one layer under the trunk
set db [open_good]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set bottom [lindex [lsort -integer [lmap name $clock_layers {[$tech findLayer $name] getRoutingLevel}]] 0]
set layer [$tech findRoutingLayer [expr {$bottom - 1}]]
set clock_net ""
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {$clock_net eq "" && $net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
        set clock_net $net
    }
}
lassign [centre_track $block $layer] tracks index along
add_wire $clock_net $layer {*}[segment $layer [lindex $tracks $index] $along $length]
puts "trunk_below: [$clock_net getName] on [$layer getName]"
save_case $db trunk_below

# Cell moved against a padded cell. We take the first padded cell by name
# whose right neighbour is one filler site away and has no padding of its
# own, so that exactly one side breaks.
set db [open_good]
set block [[$db getChip] getBlock]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {$padding_sites * $site_width}]
set signal_pins {}
set by_origin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $signal_pins $master]} {
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr count
            }
        }
        dict set signal_pins $master $count
    }
    lassign [$inst getLocation] x y
    dict set by_origin $x,$y $inst
}
set moved ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [dict get $signal_pins $master] < $padding_min_pins} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    set gap_key [$box xMax],$y
    set next_key [expr {[$box xMax] + $pad}],$y
    if {![dict exists $by_origin $gap_key] || ![dict exists $by_origin $next_key]} {
        continue
    }
    set filler [dict get $by_origin $gap_key]
    set neighbour [dict get $by_origin $next_key]
    if {[[$filler getMaster] getType] ne "CORE_SPACER" || [[$filler getMaster] getWidth] != $pad ||
        [[$neighbour getMaster] getType] ne "CORE" || [dict get $signal_pins [$neighbour getMaster]] >= $padding_min_pins} {
        continue
    }
    odb::dbInst_destroy $filler
    $neighbour setLocation [$box xMax] $y
    set moved "[$neighbour getName] against [$inst getName]"
    break
}
if {$moved eq ""} {
    error "no padded cell with a one-site filler gap to an unpadded neighbour"
}
puts "padding_abut: $moved"
save_case $db padding_abut

# Reserved track nearest the core centre: a minimum-width wire on it, one
# at half the minimum spacing from it, a supply strap a quarter wider than
# the minimum at a gap that only a minimum-width wire may keep (R11), and a
# minimum-width wire on the next track, which is legal and must not count
foreach case {track_on track_near track_wide track_beside} {
    set db [open_good]
    set block [[$db getChip] getBlock]
    set layer [[$db getTech] findLayer $reserved_layer]
    lassign [centre_track $block $layer] tracks index along
    set index [expr {$index - ($index - $reserved_phase) % $reserved_every}]
    set centre [lindex $tracks $index]
    set width [$layer getWidth]
    set space [$layer getSpacing]
    switch $case {
        track_on {
            set offset 0
        }
        track_near {
            set offset [expr {$width + $space / 2}]
        }
        track_wide {
            set strap [expr {$width + $width / 4}]
            set offset [expr {$width / 2 + $space + $width / 4 + $strap / 2}]
        }
        track_beside {
            set offset [expr {[lindex $tracks [expr {$index + 1}]] - $centre}]
        }
    }
    lassign [segment $layer [expr {$centre + $offset}] $along $length] x0 y0 x1 y1
    if {$case eq "track_wide"} {
        set supply ""
        foreach net [$block getNets] {
            if {$supply eq "" && [$net getSigType] eq "POWER"} {
                set supply $net
            }
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set box [list $x0 [expr {$y0 - $strap / 2}] $x1 [expr {$y1 + $strap / 2}]]
        } else {
            set box [list [expr {$x0 - $strap / 2}] $y0 [expr {$x1 + $strap / 2}] $y1]
        }
        odb::dbSBox_create [odb::dbSWire_create $supply ROUTED] $layer {*}$box STRIPE
    } else {
        add_wire [odb::dbNet_create $block rules_case_$case] $layer $x0 $y0 $x1 $y1
    }
    puts "$case: [expr {$offset / 1000.0}] um from the reserved $reserved_layer track at [expr {$centre / 1000.0}] um"
    save_case $db $case
}
