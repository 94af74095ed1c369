# Figures for the integration notes

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc bits {bus first last} {
    if {$first == $last} {
        return "$bus\[$first\]"
    }
    return "$bus\[$first..$last\]"
}

# Bus bits as runs
proc name_runs {names} {
    set runs {}
    set base ""
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] && $bus eq $base && $bit == $last + 1} {
            set last $bit
            continue
        }
        if {$base ne ""} {
            lappend runs [bits $base $first $last]
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            set base $bus
            set first $bit
            set last $bit
        } else {
            set base ""
            lappend runs $name
        }
    }
    if {$base ne ""} {
        lappend runs [bits $base $first $last]
    }
    return [join $runs " "]
}

# Evenly spaced values as a series
proc series {values} {
    set values [lsort -real -unique $values]
    set count [llength $values]
    set steps [lsort -real -unique [lmap a [lrange $values 0 end-1] b [lrange $values 1 end] {
        format %.3f [expr {$b - $a}]
    }]]
    if {$count > 2 && [llength $steps] == 1} {
        return [format "%.3f to %.3f every %s (%d)" [lindex $values 0] [lindex $values end] $steps $count]
    }
    return "[join [lmap value $values {format %.3f $value}] {, }] ($count)"
}

# Routed top database
foreach name {INTEGRATION_DB INTEGRATION_BUMPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database_path $::env(INTEGRATION_DB)
if {![file exists $database_path]} {
    fail "no database $database_path"
}
set database [odb::dbDatabase_create]
if {[catch {odb::read_db $database $database_path} message]} {
    fail "$database_path: $message"
}
set block [[$database getChip] getBlock]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts "database $database_path"
puts [format "design %s, die %.3f x %.3f um" [$block getName] [microns [$die dx]] [microns [$die dy]]]

# Pins by edge
set problems {}
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set bpins [$term getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        lappend problems "pin $name has [llength $bpins] pin shapes, not one rectangle"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        lappend problems "pin $name is not on the die edge"
        continue
    }
    dict set pins $name [list $edge [[$box getTechLayer] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [format "%.3f x %.3f" [microns [$box getDX]] [microns [$box getDY]]]]
}

# Pin counts and shapes
set edge_counts [dict create north 0 south 0 west 0 east 0]
set shapes {}
dict for {name pin} $pins {
    lassign $pin edge layer x y size
    dict incr edge_counts $edge
    dict incr shapes "$edge $layer $size"
}
puts [format "pins %d: north %d, south %d, west %d, east %d" [dict size $pins] {*}[dict values $edge_counts]]
foreach edge {north south west east} {
    dict for {shape count} $shapes {
        lassign $shape shape_edge layer
        if {$shape_edge eq $edge} {
            puts [format "pin shapes %-5s %s %s um: %d" $edge $layer [lrange $shape 2 end] $count]
        }
    }
}

# Pin groups
set groups {}
for {set column 0} {$column < 4} {incr column} {
    lappend groups north "column $column" [list req${column}_* req[expr {$column + 4}]_*]
    lappend groups south "column $column" [list l2[expr {2 * $column}]_* l2[expr {2 * $column + 1}]_*]
}
lappend groups north centre {sclk}
lappend groups south centre {axi_*}
lappend groups west "clock and resets" {hclk hrst_n srst_n}
lappend groups west AHB {ahb_*}
lappend groups west interrupt {irq}
lappend groups west test {scan_*}

# Group members and positions
set grouped {}
set group_lines {}
foreach {edge group patterns} $groups {
    set members {}
    dict for {name pin} $pins {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $name
                break
            }
        }
    }
    if {[llength $members] == 0} {
        lappend problems "$edge edge, group $group: no pin matches $patterns"
        continue
    }

    # Position along the edge
    set axis [expr {$edge eq "west" || $edge eq "east" ? 3 : 2}]
    set placed {}
    set astray {}
    foreach name $members {
        lassign [dict get $pins $name] pin_edge
        if {$pin_edge ne $edge} {
            lappend astray "$name ($pin_edge)"
        }
        if {[dict exists $grouped $name]} {
            lappend problems "pin $name is in groups [dict get $grouped $name] and $group"
        }
        dict set grouped $name $group
        lappend placed [list $name [lindex [dict get $pins $name] $axis]]
    }
    if {[llength $astray] > 0} {
        lappend problems "$edge edge, group $group: [llength $astray] pins on another edge: [join [lrange $astray 0 4] {, }]"
    }
    set placed [lsort -real -index 1 $placed]
    set positions [lmap item $placed {lindex $item 1}]
    set steps [lsort -real -unique [lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
        format %.3f [expr {$b - $a}]
    }]]
    lappend group_lines [list $edge [lindex $positions 0] [format "%-5s %-16s first %8.3f  last %8.3f  pins %3d  steps %-12s %s" \
        $edge $group [lindex $positions 0] [lindex $positions end] [llength $placed] \
        [expr {$steps eq "" ? "-" : [join $steps ,]}] [name_runs [lmap item $placed {lindex $item 0}]]]]
}
foreach edge {north south west} {
    set edge_rows [lsearch -all -inline -index 0 $group_lines $edge]
    if {[llength $edge_rows] == 0} {
        lappend problems "no pin group found on the $edge edge"
    }
    foreach row [lsort -real -index 1 $edge_rows] {
        puts "group [lindex $row 2]"
    }
}
set loose {}
dict for {name pin} $pins {
    if {![dict exists $grouped $name]} {
        lappend loose "$name ([lindex $pin 0])"
    }
}
if {[llength $loose] > 0} {
    lappend problems "[llength $loose] pins are in no group: [join [lrange $loose 0 4] {, }]"
}

# Bump sites and M9 straps
set nets {VDD VSS}
set tech [$database getTech]
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend problems "no net $net_name"
        continue
    }
    set path [file join $::env(INTEGRATION_BUMPS) bumps_$net_name.loc]
    if {![file exists $path]} {
        lappend problems "no bump file $path"
        continue
    }
    set columns {}
    set rows {}
    set sizes {}
    set sites 0
    set fh [open $path]
    foreach line [split [read $fh] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign [split $line ,] x y size
        lappend columns [string trim $x]
        lappend rows [string trim $y]
        lappend sizes [format %.3f $size]
        incr sites
    }
    close $fh
    if {$sites == 0} {
        lappend problems "no bump sites in $path"
        continue
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            }
        }
    }
    set under {}
    foreach column [lsort -real -unique $columns] {
        set count 0
        foreach strap $straps {
            if {abs($strap - $column) <= [lindex $sizes 0] / 2.0} {
                incr count
            }
        }
        if {$count == 0} {
            lappend problems "$net_name bump column at x = $column um has no M9 strap under it"
        }
        lappend under $count
    }
    puts "bumps $net_name sites $sites, size [join [lsort -unique $sizes] ,] um"
    puts "bumps $net_name columns at x [series $columns]"
    puts "bumps $net_name rows at y [series $rows]"
    puts "bumps $net_name M9 straps under each column [join [lsort -integer -unique $under] ,]"
}

# Grid shapes by layer and net
set layers [expr {[info exists ::env(INTEGRATION_GRID_LAYERS)] ? $::env(INTEGRATION_GRID_LAYERS) : "M9 M8 M7 M6"}]
foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        lappend problems "no layer $layer_name in the database"
        continue
    }
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        set count 0
        set widths {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    incr count
                    lappend widths [format %.3f [microns [expr {min([$box getDX], [$box getDY])}]]]
                }
            }
        }
        if {$count == 0} {
            lappend problems "$net_name has no special wire on $layer_name"
            continue
        }
        puts [format "grid %-3s %-3s shapes %5d  width %s um" $layer_name $net_name $count \
            [join [lsort -real -unique $widths] ,]]
    }
}

# Overall verdict
foreach problem $problems {
    puts "FAIL: $problem"
}
if {[llength $problems] > 0} {
    exit 1
}
puts "PASS: every pin, bump and grid figure found"
