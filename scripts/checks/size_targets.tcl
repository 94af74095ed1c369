# Size targets

proc require {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc require_number {name} {
    set value [require $name]
    if {![string is double -strict $value] || $value <= 0} {
        fail "$name is $value, not a positive number"
    }
    return $value
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc open_block {path} {
    if {![file exists $path]} {
        fail "no database $path"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "$path: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path holds no block"
    }
    return [$chip getBlock]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDefUnits]}]
}

proc box_area {block box} {
    return [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
}

# Instance census
proc census {block block_master} {
    set counts [dict create placed 0 cells 0 taps 0 macros 0 blocks 0 fill 0 slvt 0 unplaced 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            dict incr counts fill
            continue
        }
        if {[$master getName] eq $block_master} {
            dict incr counts blocks
            continue
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            dict incr counts unplaced
        }
        dict incr counts placed
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {$type eq "CORE_WELLTAP"} {
            dict incr counts taps
        } elseif {[string match CORE* $type]} {
            dict incr counts cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                dict incr counts slvt
            }
        }
    }
    return $counts
}

# Limits from make
set slice_db [require SLICE_DB]
set slice_floorplan_db [require SLICE_FLOORPLAN_DB]
set top_db [require TOP_DB]
set block_master [require BLOCK_MASTER]
set block_count [require_number BLOCK_COUNT]
set slice_plan [require_number SLICE_INSTANCES]
set top_plan [require_number TOP_INSTANCES]
set total_plan [require_number TOTAL_INSTANCES]
set instances_tolerance [require_number INSTANCES_TOLERANCE_PCT]
set slice_estimate [require_number SLICE_ESTIMATE]
set top_estimate [require_number TOP_ESTIMATE]
set total_estimate [require_number TOTAL_ESTIMATE]
set slvt_limit [require_number SLVT_LIMIT_PCT]
set utilization_target [require_number UTILIZATION_PCT]
set utilization_tolerance [require_number UTILIZATION_TOLERANCE_PCT]
set aspect_target [require_number ASPECT]
set aspect_tolerance [require_number ASPECT_TOLERANCE_PCT]
set channel_limit [require_number CHANNEL_LIMIT_UM]
set problems {}

# Level databases
set slice [open_block $slice_db]
set top [open_block $top_db]
set floorplan [open_block $slice_floorplan_db]
if {[$slice getName] ne $block_master} {
    fail "$slice_db holds [$slice getName], not $block_master"
}

# Instance counts
set slice_counts [census $slice ""]
set top_counts [census $top $block_master]
foreach {level counts} [list [$slice getName] $slice_counts [$top getName] $top_counts] {
    puts [format "%-10s %6d placed instances: %d cells, %d taps, %d macros (%d fill cells left out)" \
        $level [dict get $counts placed] [dict get $counts cells] [dict get $counts taps] \
        [dict get $counts macros] [dict get $counts fill]]
    if {[dict get $counts unplaced] > 0} {
        lappend problems "[dict get $counts unplaced] instances of $level are not placed"
    }
    if {[dict get $counts cells] == 0} {
        fail "$level has no standard cells"
    }
}
if {[dict get $top_counts blocks] != $block_count} {
    lappend problems "[$top getName] holds [dict get $top_counts blocks] instances of $block_master, planned $block_count"
}
set slice_placed [dict get $slice_counts placed]
set top_placed [dict get $top_counts placed]
set total [expr {$block_count * $slice_placed + $top_placed}]

# Counts against the plan
foreach {level estimate plan placed} [list [$slice getName] $slice_estimate $slice_plan $slice_placed \
        [$top getName] $top_estimate $top_plan $top_placed total $total_estimate $total_plan $total] {
    set deviation [expr {100.0 * ($placed - $plan) / $plan}]
    puts [format "instances  %-10s estimate %6d, plan %6d, measured %6d, %+.1f%% from plan, tolerance %s%%" \
        $level $estimate $plan $placed $deviation $instances_tolerance]
    if {abs($deviation) > $instances_tolerance} {
        lappend problems [format "%s has %d placed instances, %+.1f%% from the plan of %d" \
            $level $placed $deviation $plan]
    }
}
puts [format "instances  total is %d x %d + %d" $block_count $slice_placed $top_placed]

# SLVT share
foreach {level counts} [list [$slice getName] $slice_counts [$top getName] $top_counts] {
    set share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
    puts [format "SLVT       %s: %d of %d cells, %.1f%%, limit %s%%" $level [dict get $counts slvt] \
        [dict get $counts cells] $share $slvt_limit]
    if {$share > $slvt_limit} {
        lappend problems [format "SLVT share of %s is %.1f%%, over %s%%" $level $share $slvt_limit]
    }
}

# Slice utilization
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
        }
    }
    return [expr {100.0 * $used / [box_area $block [$block getCoreArea]]}]
}
set starting [utilization $floorplan]
puts [format "utilization %s: %.1f%% at the floorplan, target %s%% within %s points; %.1f%% in %s" \
    [$floorplan getName] $starting $utilization_target $utilization_tolerance [utilization $slice] \
    [file tail $slice_db]]
if {abs($starting - $utilization_target) > $utilization_tolerance} {
    lappend problems [format "starting utilization of the slice is %.1f%%, target %s%%" $starting $utilization_target]
}

# Top outline
set die [$top getDieArea]
set width [microns $top [$die dx]]
set height [microns $top [$die dy]]
set aspect [expr {$width / $height}]
puts [format "outline    %s: %.1f x %.1f um, aspect %.2f, target %s within %s%%" \
    [$top getName] $width $height $aspect $aspect_target $aspect_tolerance]
if {abs($aspect - $aspect_target) > $aspect_target * $aspect_tolerance / 100.0} {
    lappend problems [format "top aspect %.2f is not within %s%% of %s" $aspect $aspect_tolerance $aspect_target]
}

# Channel widths
set rows {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
if {[dict size $rows] == 0} {
    fail "[$top getName] holds no $block_master"
}
set core [$top getCoreArea]
set widest 0.0
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set edge [$core xMin]
    set gaps {}
    foreach slot $row {
        lappend gaps [microns $top [expr {[lindex $slot 0] - $edge}]]
        set edge [lindex $slot 1]
    }
    lappend gaps [microns $top [expr {[$core xMax] - $edge}]]
    set names [lmap slot $row {lindex $slot 2}]
    puts [format "channels   row at y = %.1f um (%s): %s um" [microns $top $y] [join $names " "] \
        [join [lmap gap $gaps {format %.2f $gap}] " "]]
    foreach gap $gaps {
        if {$gap < 0} {
            lappend problems "slices of the row at y = [microns $top $y] um overlap or leave the core"
        }
        set widest [expr {max($widest, $gap)}]
    }
}
puts [format "channels   widest %.2f um, limit %s um" $widest $channel_limit]
if {$widest > $channel_limit} {
    lappend problems [format "widest channel %.2f um, over %s um" $widest $channel_limit]
}

foreach problem $problems {
    puts "FAIL: $problem"
}
if {$problems ne ""} {
    exit 1
}
puts "PASS: instance counts, SLVT share, slice utilization, top outline and channels"
