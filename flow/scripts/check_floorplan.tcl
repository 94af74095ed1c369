# Floorplan and scan targets

source $::env(FLOW_DIR)/scripts/session.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    source $::env(FLOORPLAN_SETTINGS)
}
source $flow_dir/config/scan.tcl

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/7_dpl.odb"}]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDefUnits]
set misses 0
proc miss {message} {
    puts "MISS: $message"
    incr ::misses
}
proc area {box} {
    return [expr {[$box dx] * double([$box dy]) / ($::dbu * $::dbu)}]
}

# Utilization at the floorplan
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}
set utilization [expr {$used / [area [$block getCoreArea]]}]
if {$design eq "swz_slice" && abs($utilization - $core_utilization) > 0.02} {
    miss [format "floorplan utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# Placed design
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]

# Macro orientations and keep-outs
proc orientation_of {master index} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set inst [[ord::get_db_block] findInst [lindex [lsort -dictionary $names] $index]]
    return [list [$inst getName] [$inst getOrient]]
}
if {$design eq "swz_slice"} {
    set expected [list $way_master 0 [lindex $way_orients 0] $way_master 1 [lindex $way_orients 1] \
        $queue_master 0 $queue_orient \
        $descriptor_master 0 [lindex $descriptor_orients 0] $descriptor_master 1 [lindex $descriptor_orients 1]]
} else {
    set expected {}
    for {set i 0} {$i < 2 * $slice_columns} {incr i} {
        lappend expected $slice_master $i [lindex $slice_orients [expr {$i < $slice_columns ? 0 : 1}]]
    }
}
foreach {master index orient} $expected {
    lassign [orientation_of $master $index] name actual
    if {$actual ne $orient} {
        miss "$name is $actual, planned $orient"
    }
}

# Macro keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            miss "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# Pin sides and layers
proc pin_side {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}
proc pin_layer {term} {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
}

# Planned side of each pin
set sides {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    if {$design eq "swz_slice"} {
        set side $pin_side
        set layer $pin_layer
    } elseif {[regexp {^(req|sclk)} $name]} {
        set side north
        set layer $north_layer
    } elseif {[regexp {^(l2|axi_)} $name]} {
        set side south
        set layer $south_layer
    } else {
        set side west
        set layer $west_layer
    }
    if {[pin_side $term] ne $side || [pin_layer $term] ne $layer} {
        miss "pin $name is on the [pin_side $term] edge on [pin_layer $term], planned $side on $layer"
    }
}
set clock [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs(([$clock xMin] + [$clock xMax]) / 2 - $centre) > 0.5 * $dbu} {
    miss "clock pin $clock_pin is not at the centre of its edge"
}

# Scan flops and chain plan
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            miss "flop [$inst getName] ($master) has no scan twin"
        }
    }
}
set expected_chains [expr {$design eq "swz_slice" ? 4 : 8}]
if {[llength $scan_chains] != 4 * $expected_chains} {
    miss "chain plan has [expr {[llength $scan_chains] / 4}] chains, planned $expected_chains"
}
foreach {chain clock scan_in scan_out} $scan_chains {
    if {[$block findBTerm $scan_in] eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
        miss "chain $chain names a port that does not exist"
    }
    if {$clock ni {sclk hclk}} {
        miss "chain $chain has no single clock"
    }
}

# Routing layers against the limits
set limits [open signoff/$design.limits.toml]
regexp {top_layer = "(M[0-9])"} [read $limits] -> top_layer
close $limits
if {[lindex $routing_layers 1] ne $top_layer} {
    miss "routing stops at [lindex $routing_layers 1], limit $top_layer"
}

if {$misses > 0} {
    utl::error FLW 70 "$misses floorplan and scan targets missed"
}
puts "floorplan and scan targets met: $design"
