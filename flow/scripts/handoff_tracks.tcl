# Read-back of the reserved tracks in the hand-off abstract

source $::env(FLOW_DIR)/scripts/reserved_tracks.tcl

set design $::env(DESIGN)
set lef $::env(HANDOFF_DIR)/$design.lef
set report $::env(READBACK_DIR)/${design}_tracks.txt
set lines {}
set errors 0
set listed 10

proc fail {message} {
    incr ::errors
    lappend ::lines "FAIL $message"
}

proc finish {} {
    lappend ::lines "tracks read-back of $::design: [expr {$::errors ? "FAIL" : "pass"}] ($::errors errors)"
    set fh [open $::report w]
    puts $fh [join $::lines "\n"]
    close $fh
    puts [join $::lines "\n"]
    exit [expr {$::errors ? 1 : 0}]
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {box} {
    lassign $box x0 y0 x1 y1
    return "([um $x0] [um $y0]) to ([um $x1] [um $y1]) um"
}

# Database, slices and reserved wires
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set slice_block NULL
set skipped_masters {}
if {$design eq "swz_top"} {
    set slice_db [odb::dbDatabase_create]
    odb::read_db $slice_db $::env(SLICE_DB)
    set slice_block [[$slice_db getChip] getBlock]
    set skipped_masters [list [$slice_block getName]]
}
if {[catch {reserved_wires $block $design $slice_block} wires]} {
    fail "reserved tracks of $design: $wires"
    finish
}

# Abstract
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$lef has no macro $design"
    finish
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != [$die xMax] || [$master getHeight] != [$die yMax]} {
    fail "$design.lef is [um [$master getWidth]] x [um [$master getHeight]] um, the die [box_text [list [$die xMin]\
[$die yMin] [$die xMax] [$die yMax]]]"
    finish
}

# Obstructions and pins of the abstract by layer
# An obstruction counts with its design rule width where it has one, as a
# router reads it.
set reserved_layers [lsort -unique [lmap wire $wires {lindex $wire 0}]]
set abstract_shapes {}
foreach box [$master getObstructions] {
    set rule_width [$box getDesignRuleWidth]
    if {[$box isVia]} {
        foreach name $reserved_layers {
            foreach via_box [via_boxes [$box getTechVia] {*}[$box getViaXY] [$tech findLayer $name]] {
                dict lappend abstract_shapes $name [list obstruction $rule_width {*}$via_box]
            }
        }
    } else {
        dict lappend abstract_shapes [[$box getTechLayer] getName] \
            [list obstruction $rule_width [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box isVia]} {
                foreach name $reserved_layers {
                    foreach via_box [via_boxes [$box getTechVia] {*}[$box getViaXY] [$tech findLayer $name]] {
                        dict lappend abstract_shapes $name [list "pin [$mterm getName]" -1 {*}$via_box]
                    }
                }
            } else {
                dict lappend abstract_shapes [[$box getTechLayer] getName] \
                    [list "pin [$mterm getName]" -1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

foreach name $reserved_layers {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set width [$layer getWidth]
    set layer_wires [lsort -integer -index 1 [lmap wire $wires {
        if {[lindex $wire 0] ne $name} continue
        lrange $wire 1 3
    }]]
    set centres [lmap wire $layer_wires {lindex $wire 0}]
    set shapes [expr {[dict exists $abstract_shapes $name] ? [dict get $abstract_shapes $name] : {}}]
    set widest [$layer getSpacing [expr {max([$master getWidth], [$master getHeight])}] 0]

    # Abstract shapes against the reserved wires
    set covered 0
    set obstructions 0
    foreach shape $shapes {
        lassign $shape kind rule_width x0 y0 x1 y1
        if {$kind eq "obstruction"} {
            incr obstructions
        }
        if {$rule_width < 0} {
            set rule_width [expr {min($x1 - $x0, $y1 - $y0)}]
        }
        if {$horizontal} {
            lassign [list $x0 $x1 $y0 $y1] along_low along_high cross_low cross_high
        } else {
            lassign [list $y0 $y1 $x0 $x1] along_low along_high cross_low cross_high
        }
        set index [lsearch -sorted -integer -bisect $centres [expr {$cross_high + $width + $widest}]]
        for {} {$index >= 0} {incr index -1} {
            lassign [lindex $layer_wires $index] centre low high
            set wire_low [expr {$centre - $width / 2}]
            set wire_high [expr {$wire_low + $width}]
            if {$wire_high + $widest <= $cross_low} {
                break
            }
            set run [expr {min($high, $along_high) - max($low, $along_low)}]
            if {$run <= 0} {
                continue
            }
            set gap [expr {max($cross_low - $wire_high, $wire_low - $cross_high)}]
            set space [$layer getSpacing [expr {max($width, $rule_width)}] $run]
            if {$gap < $space} {
                incr covered
                if {$covered <= $listed && $gap < 0} {
                    fail "$name $kind [box_text [list $x0 $y0 $x1 $y1]] covers the reserved track at [um $centre] um"
                } elseif {$covered <= $listed} {
                    fail "$name $kind [box_text [list $x0 $y0 $x1 $y1]] leaves [um $gap] um to the reserved track at\
[um $centre] um, spacing [um $space] um"
                }
            }
        }
    }
    lappend lines "$name: [llength $layer_wires] reserved tracks, $obstructions obstruction rectangles,\
[expr {[llength $shapes] - $obstructions}] pin rectangles; $covered clashes with a reserved track"
    if {$covered > $listed} {
        fail "$name: [expr {$covered - $listed}] more clashes with a reserved track"
    }

    # Layout shapes under the obstructions
    # Each shape of the layout on the layer must lie under the abstract's
    # obstructions, so that the openings give away nothing else.
    if {[catch {layer_shapes $block $layer $skipped_masters} layout]} {
        fail "shapes of $design on $name: $layout"
        continue
    }
    if {$slice_block ne "NULL"} {
        if {[catch {slice_shapes $block $slice_block $name} placed]} {
            fail "shapes of the slices on $name: $placed"
            continue
        }
        lappend layout {*}$placed
    }
    set bin $dbu
    set bins {}
    foreach shape $shapes {
        lassign $shape kind rule_width x0 y0 x1 y1
        if {$kind ne "obstruction"} {
            continue
        }
        for {set i [expr {$x0 / $bin}]} {$i <= ($x1 - 1) / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= ($y1 - 1) / $bin} {incr j} {
                dict lappend bins "$i $j" [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set uncovered 0
    foreach shape $layout {
        lassign $shape kind owner x0 y0 x1 y1
        set candidates {}
        for {set i [expr {$x0 / $bin}]} {$i <= ($x1 - 1) / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= ($y1 - 1) / $bin} {incr j} {
                if {[dict exists $bins "$i $j"]} {
                    lappend candidates {*}[dict get $bins "$i $j"]
                }
            }
        }
        set left [list [list $x0 $y0 $x1 $y1]]
        foreach cover $candidates {
            lassign $cover cx0 cy0 cx1 cy1
            set pieces {}
            foreach piece $left {
                lassign $piece px0 py0 px1 py1
                if {$cx0 >= $px1 || $cx1 <= $px0 || $cy0 >= $py1 || $cy1 <= $py0} {
                    lappend pieces $piece
                    continue
                }
                if {$px0 < $cx0} {lappend pieces [list $px0 $py0 $cx0 $py1]}
                if {$cx1 < $px1} {lappend pieces [list $cx1 $py0 $px1 $py1]}
                set mx0 [expr {max($px0, $cx0)}]
                set mx1 [expr {min($px1, $cx1)}]
                if {$py0 < $cy0} {lappend pieces [list $mx0 $py0 $mx1 $cy0]}
                if {$cy1 < $py1} {lappend pieces [list $mx0 $cy1 $mx1 $py1]}
            }
            set left $pieces
            if {[llength $left] == 0} {
                break
            }
        }
        if {[llength $left] > 0} {
            incr uncovered
            if {$uncovered <= $listed} {
                fail "$name $kind of $owner at [box_text [list $x0 $y0 $x1 $y1]] is not under the obstructions"
            }
        }
    }
    lappend lines "$name: [llength $layout] shapes of the layout, $uncovered not under the obstructions"
    if {$uncovered > $listed} {
        fail "$name: [expr {$uncovered - $listed}] more layout shapes not under the obstructions"
    }
}
finish
