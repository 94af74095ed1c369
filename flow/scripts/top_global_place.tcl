# Top global placement

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/place.tcl
source $flow_dir/config/top_place.tcl

open_checkpoint 5_scan.odb
apply_rules
check_macros
check_supply_pins
check_constraints $report_dir/6_check_setup.txt

# Request port captures
proc port_captures {net depth} {
    set found {}
    if {$depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            lappend found [$inst getName]
        } elseif {![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[port_captures [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Mean pin x of each capture
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sums {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $port_row_inputs [$bterm getName]] \
        || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach name [lsort -unique [port_captures [$bterm getNet] $port_row_logic_depth]] {
        if {[dict exists $sums $name]} {
            lassign [dict get $sums $name] sum count
            dict set sums $name [list [expr {$sum + $x}] [expr {$count + 1}]]
        } else {
            dict set sums $name [list $x 1]
        }
    }
}

# Port rows above the north slices
# The captures are spread along the rows in order of x, because held on top
# of each other they stopped global placement from converging.
set top_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set top_edge [expr {max($top_edge, [[$inst getBBox] yMax])}]
    }
}
set port_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top_edge + round($port_row_clearance * $dbu)} {
        lappend port_rows [list [$box yMin] [$box xMin] [$box xMax]]
    }
}
set port_rows [lsort -integer -decreasing -index 0 $port_rows]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Cells held in rows
proc hold_in_rows {block items rows site_width what} {
    set cursors {}
    foreach row $rows {
        lappend cursors [lindex $row 1]
    }
    set held {}
    foreach item [lsort -real -index 1 $items] {
        lassign $item name target
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set want [expr {$target - $width / 2}]
        set best -1
        set best_cost 0
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] y x0 x1
            set x [expr {max($want, [lindex $cursors $index])}]
            set x [expr {$x0 + int(ceil(($x - $x0) / double($site_width))) * $site_width}]
            if {$x + $width > $x1} {
                continue
            }
            set cost [expr {abs($x - $want) + $index * $site_width}]
            if {$best < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_x $x
            }
        }
        if {$best < 0} {
            utl::error FLW 120 "no room in the $what for $name"
        }
        $inst setLocation $best_x [lindex $rows $best 0]
        $inst setPlacementStatus FIRM
        lset cursors $best [expr {$best_x + $width}]
        lappend held $inst
    }
    return $held
}

set order {}
dict for {name sum} $sums {
    lassign $sum total count
    lappend order [list $name [expr {$total / $count}]]
}
set held [hold_in_rows $block $order $port_rows $site_width "port row"]
puts "port row: [llength $held] registers and clock gates held in [llength $port_rows] rows"

# First placement
global_placement -timing_driven -routability_driven -density $place_density

# X2 stages in the spine
# Each lane's X2 stage is held in the spine's lowest rows under its word
# select, as the first placement put it, and placement runs again.
set spine_bottom 0
set spine_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre < [[$block getDieArea] yMax] / 2} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } elseif {$spine_top == 0 || [$box yMin] < $spine_top} {
            set spine_top [$box yMin]
        }
    }
}

# Spine rows
set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_bottom + round($spine_hold_clearance * $dbu) \
        && [$box yMax] <= $spine_top - round($spine_hold_clearance * $dbu)} {
        lappend spine_rows [list [$box yMin] [$box xMin] [$box xMax]]
    }
}
set spine_rows [lsort -integer -increasing -index 0 $spine_rows]

# Driver x of a register's data
proc data_driver_x {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return {}
    }
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return {}
}

# X2 cells by lane
set spine_items {}
for {set lane 0} {$lane < $spine_hold_lanes} {incr lane} {
    set names {}
    set xs {}
    foreach pattern $spine_hold_patterns {
        set pattern [string map [list %LANE% $lane] $pattern]
        set found 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend names [$inst getName]
                if {[string match *_reg [$inst getName]]} {
                    lappend xs {*}[data_driver_x $inst]
                }
                incr found
            }
        }
        if {$found == 0} {
            utl::error FLW 122 "no cell matches $pattern"
        }
    }
    if {![llength $xs]} {
        utl::error FLW 121 "no driver of lane $lane's X2 registers"
    }
    set target [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    puts [format "spine: lane %d's X2 stage under x = %.1f um" $lane [expr {$target / double($dbu)}]]
    foreach name $names {
        lappend spine_items [list $name $target]
    }
}
set spine_held [hold_in_rows $block $spine_items $spine_rows $site_width "spine"]
puts "spine: [llength $spine_held] X2 registers and clock gates held in the spine's lowest rows"
lappend held {*}$spine_held

# Second placement
global_placement -timing_driven -routability_driven -density $place_density

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Port buffers
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -max_utilization 80
global_connect
check_supply_pins

report_placement 6_gpl
save_checkpoint 6_gpl
