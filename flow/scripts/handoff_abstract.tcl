# Hand-off abstract with the reserved tracks open

source $flow_dir/scripts/reserved_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set lef $out/$design.lef
set full_lef $build_dir/${design}_full.lef

# Slice database at the top
set slice_block NULL
set skipped_masters {}
if {$design eq "swz_top"} {
    set slice_db [odb::dbDatabase_create]
    odb::read_db $slice_db $::env(SLICE_DB)
    set slice_block [[$slice_db getChip] getBlock]
    set skipped_masters [list [$slice_block getName]]
}
if {[catch {reserved_wires $block $design $slice_block} wires]} {
    utl::error FLW 130 "reserved tracks of $design: $wires"
}

proc lef_number {value} {
    return [string trimright [string trimright [format %.6f [expr {double($value) / $::dbu}]] 0] .]
}

# A rectangle less the openings that cross it, cut into slabs along the
# tracks and merged where neighbouring slabs keep the same pieces
proc open_rect {rect openings horizontal} {
    lassign $rect x0 y0 x1 y1
    if {$horizontal} {
        lassign [list $x0 $x1 $y0 $y1] along_low along_high cross_low cross_high
    } else {
        lassign [list $y0 $y1 $x0 $x1] along_low along_high cross_low cross_high
    }
    set crossing {}
    set cuts [list $along_low $along_high]
    foreach opening $openings {
        lassign $opening low high cross_min cross_max
        if {$low < $along_high && $high > $along_low && $cross_min < $cross_high && $cross_max > $cross_low} {
            lappend crossing $opening
            lappend cuts [expr {max($low, $along_low)}] [expr {min($high, $along_high)}]
        }
    }
    set cuts [lsort -integer -unique $cuts]
    set rects {}
    set previous {}
    set start {}
    foreach slab_low [lrange $cuts 0 end-1] slab_high [lrange $cuts 1 end] {
        set gaps {}
        foreach opening $crossing {
            lassign $opening low high cross_min cross_max
            if {$low <= $slab_low && $high >= $slab_high} {
                lappend gaps [list $cross_min $cross_max]
            }
        }
        set pieces {}
        set from $cross_low
        foreach gap [lsort -integer -index 0 $gaps] {
            lassign $gap gap_low gap_high
            if {$gap_low > $from} {
                lappend pieces [list $from [expr {min($gap_low, $cross_high)}]]
            }
            set from [expr {max($from, $gap_high)}]
        }
        if {$from < $cross_high} {
            lappend pieces [list $from $cross_high]
        }
        if {$start ne "" && $pieces ne $previous} {
            lappend rects [list $start $slab_low $previous]
            set start {}
        }
        if {$start eq ""} {
            set start $slab_low
        }
        set previous $pieces
    }
    lappend rects [list $start $along_high $previous]
    set result {}
    foreach slab $rects {
        lassign $slab low high pieces
        foreach piece $pieces {
            lassign $piece cross_min cross_max
            if {$horizontal} {
                lappend result [list $low $cross_min $high $cross_max]
            } else {
                lappend result [list $cross_min $low $cross_max $high]
            }
        }
    }
    return $result
}

# Openings and the shapes beside them
# An opening takes a minimum-width wire on the track at the spacing that the
# table gives to the widest shape on the layer. The obstruction's design rule
# width is that shape's, so that a router spaces its wire from the
# obstruction as from the real shapes and not as from one wide plate.
set openings {}
set rule_widths {}
set summary {}
foreach name [lsort -unique [lmap wire $wires {lindex $wire 0}]] {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set width [$layer getWidth]
    if {[catch {layer_shapes $block $layer $skipped_masters} shapes]} {
        utl::error FLW 131 "shapes of $design on $name: $shapes"
    }
    if {$slice_block ne "NULL"} {
        if {[catch {slice_shapes $block $slice_block $name} placed]} {
            utl::error FLW 131 "shapes of the slices on $name: $placed"
        }
        lappend shapes {*}$placed
    }
    set rule_width $width
    foreach shape $shapes {
        lassign $shape kind owner x0 y0 x1 y1
        set rule_width [expr {max($rule_width, min($x1 - $x0, $y1 - $y0))}]
    }
    dict set rule_widths $name $rule_width

    # Openings by centre
    set by_centre {}
    set layer_openings {}
    set half 0
    foreach wire $wires {
        lassign $wire wire_layer centre low high
        if {$wire_layer ne $name} {
            continue
        }
        set space [$layer getSpacing $rule_width [expr {$high - $low}]]
        set half [expr {max($half, $width / 2 + $space)}]
        set cross_min [expr {$centre - $width / 2 - $space}]
        set cross_max [expr {$centre - $width / 2 + $width + $space}]
        lappend layer_openings [list $low $high $cross_min $cross_max]
        dict lappend by_centre $centre [list $low $high $cross_min $cross_max]
    }
    dict set openings $name [list $horizontal $layer_openings]
    set centres [lsort -integer [dict keys $by_centre]]

    # Shapes in an opening
    set inside {}
    foreach shape $shapes {
        lassign $shape kind owner x0 y0 x1 y1
        if {$horizontal} {
            lassign [list $x0 $x1 $y0 $y1] along_low along_high cross_low cross_high
        } else {
            lassign [list $y0 $y1 $x0 $x1] along_low along_high cross_low cross_high
        }
        set index [lsearch -sorted -integer -bisect $centres [expr {$cross_high + $half}]]
        for {} {$index >= 0} {incr index -1} {
            set centre [lindex $centres $index]
            if {$centre + $half <= $cross_low} {
                break
            }
            foreach opening [dict get $by_centre $centre] {
                lassign $opening low high cross_min cross_max
                if {$cross_min < $cross_high && $cross_max > $cross_low && $low < $along_high && $high > $along_low} {
                    lappend inside [format "%s of %s at (%.3f %.3f) to (%.3f %.3f) um, track at %.3f um" \
                        $kind $owner [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($centre) / $dbu}]]
                }
            }
        }
    }
    if {[llength $inside] > 0} {
        utl::error FLW 132 "[llength $inside] shapes of $design lie where the abstract must leave reserved $name\
tracks open, first: [join [lrange $inside 0 4] {; }]"
    }
    lappend summary "$name: [llength $layer_openings] reserved tracks open,\
[format %.3f [expr {2.0 * $half / $dbu}]] um wide, [llength $shapes] shapes clear of them,\
design rule width [format %.3f [expr {double($rule_width) / $dbu}]] um"
}

# Abstract LEF
# write_abstract_lef puts one obstruction over the block on every layer in
# use, so the reserved layers' obstructions are rewritten with the openings.
write_abstract_lef -bloat_occupied_layers $full_lef
set fh [open $full_lef]
set text [split [string trimright [read $fh] "\n"] "\n"]
close $fh
set obs [lsearch -exact $text "  OBS"]
if {$obs < 0 || [lsearch -exact [lrange $text [expr {$obs + 1}] end] "  OBS"] >= 0} {
    utl::error FLW 133 "$full_lef has no single OBS section"
}
set lines [lrange $text 0 $obs]
set layer_name ""
set index [expr {$obs + 1}]
set rects_out 0
for {} {$index < [llength $text]} {incr index} {
    set line [string trim [lindex $text $index]]
    if {$line eq "END"} {
        break
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer_name]} {
        if {[dict exists $openings $layer_name]} {
            lappend lines "    LAYER $layer_name DESIGNRULEWIDTH [lef_number [dict get $rule_widths $layer_name]] ;"
        } else {
            lappend lines [lindex $text $index]
        }
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1] && $layer_name ne ""} {
        if {![dict exists $openings $layer_name]} {
            lappend lines [lindex $text $index]
            continue
        }
        lassign [dict get $openings $layer_name] horizontal layer_openings
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        foreach piece [open_rect $rect $layer_openings $horizontal] {
            lappend lines "     RECT  [join [lmap value $piece {lef_number $value}]] ;"
            incr rects_out
        }
    } else {
        utl::error FLW 133 "unexpected obstruction line in $full_lef: $line"
    }
}
if {$index >= [llength $text]} {
    utl::error FLW 133 "OBS section of $full_lef does not end"
}
lappend lines {*}[lrange $text $index end]
set fh [open $lef w]
puts $fh [join $lines "\n"]
close $fh
foreach line $summary {
    puts "abstract $line"
}
puts "abstract: $rects_out obstruction rectangles on [join [dict keys $openings] { and }]"
