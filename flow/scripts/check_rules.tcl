# Manufacturability rules check

proc fail {message} {
    puts "rules check: FAIL ($message)"
    exit 1
}

if {![info exists ::env(DESIGN)] || $::env(DESIGN) ni {swz_slice swz_top}} {
    fail "DESIGN must be swz_slice or swz_top"
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    fail "no database at [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {CHECK_DB (unset)}}]"
}
set design $::env(DESIGN)
source $::env(FLOW_DIR)/config/rules.tcl
source $::env(FLOW_DIR)/scripts/reserved_tracks.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    fail "$::env(CHECK_DB) does not hold $design"
}
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
puts "rules check: $design, $::env(CHECK_DB)"

# Violation counts and examples
set listed 20
set violations {trunk 0 padding 0 track 0}
set examples {}
proc violation {rule text} {
    dict incr ::violations $rule
    if {[dict get $::violations $rule] <= $::listed} {
        lappend ::examples "$rule: $text"
    }
}
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box_text {x0 y0 x1 y1} {
    return "([um $x0] [um $y0]) to ([um $x1] [um $y1]) um"
}

set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]

# Clock trunk
# A clock net traced from a port that drives no register pin is trunk.
# Register pins are the clock inputs of flops and latches and every input of
# an SRAM or block. Clock gates pass the clock on.
set clock_gate_masters ICG*
set trunk_bottom ""
foreach name $clock_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "no trunk layer $name"
    }
    if {$trunk_bottom eq "" || [$layer getRoutingLevel] < [$trunk_bottom getRoutingLevel]} {
        set trunk_bottom $layer
    }
}

# Trace from the clock ports
set pending {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
        lappend pending $net
    }
}
if {[llength $pending] == 0} {
    fail "no clock port"
}
set clock_ports [lmap net $pending {$net getName}]
set traced {}
set trunk_nets {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $traced $net]} {
        continue
    }
    dict set traced $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getSigType] eq "CLOCK" &&
                                  ![string match $clock_gate_masters [$master getName]])} {
            set leaf 1
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {!$leaf} {
        lappend trunk_nets $net
    }
}

# Trunk wire below the trunk layers
# Lower wire within one global-routing cell of a pin of the net is pin
# access, because the router climbs from the M1 pins with short jogs between
# offset track grids. Vias are not wire.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    fail "no global-routing grid"
}
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set reach [expr {max([lindex $grid_x 1] - [lindex $grid_x 0], [lindex $grid_y 1] - [lindex $grid_y 0])}]

# Segments below the trunk layers
set below_segments 0
set below_length 0
set access_segments 0
set counted_length 0
set unruled 0
foreach net $trunk_nets {
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $clock_rule} {
        incr unruled
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        while {[$wire_paths getNextShape $wire_shape]} {
            set shape [$wire_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= [$trunk_bottom getRoutingLevel]} {
                continue
            }
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            incr below_segments
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            incr below_length $length
            set access 0
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
                    set access 1
                    break
                }
            }
            if {$access} {
                incr access_segments
            } else {
                incr counted_length $length
                violation trunk "[$net getName] on [[$shape getTechLayer] getName], [um $length] um, [box_text $x0 $y0 $x1 $y1]"
            }
        }
    }
}

# Trunk summary
set lines {}
lappend lines "clock trunk on [join $clock_layers -]: [llength $trunk_nets] of the [dict size $traced] clock nets\
traced from [join $clock_ports {, }]"
lappend lines "  wire below [$trunk_bottom getName]: $below_segments segments, [um $below_length] um;\
$access_segments within [um $reach] um of a pin (pin access)"
lappend lines "  trunk nets without the flow's $clock_rule rule: $unruled"
lappend lines "  violations: [dict get $violations trunk] segments, [um $counted_length] um"

# Cell padding
# The sites beside a cell with padding_min_pins or more signal pins must be
# inside a row and hold nothing but fillers, which carry only the rails and
# implant layers.
set signal_pins {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr count
            }
        }
        dict set signal_pins $master $count
    }
}

# Row spans and cells
set row_spans {}
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set site_width [expr {max($site_width, [[$row getSite] getWidth])}]
}
if {$site_width == 0} {
    fail "no rows"
}
set pad [expr {$padding_sites * $site_width}]
set row_cells {}
set macros {}
set widest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        continue
    }
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst [expr {[$master getType] eq "CORE_SPACER"}]]
    set widest [expr {max($widest, [$box xMax] - [$box xMin])}]
}

# Sites beside padded cells
set padded 0
set filler_sites 0
dict for {y cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst filler
        if {$filler || [dict get $signal_pins [$inst getMaster]] < $padding_min_pins} {
            continue
        }
        incr padded
        set height [[$inst getMaster] getHeight]
        foreach {side low high step} [list left [expr {$x0 - $pad}] $x0 -1 right $x1 [expr {$x1 + $pad}] 1] {
            set inside 0
            if {[dict exists $row_spans $y]} {
                foreach span [dict get $row_spans $y] {
                    if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
                        set inside 1
                    }
                }
            }
            set blockers {}
            if {!$inside} {
                lappend blockers "no row site"
            }
            set fillers 0
            for {set other [expr {$index + $step}]} {$other >= 0 && $other < $count} {incr other $step} {
                lassign [lindex $cells $other] ox0 ox1 other_inst other_filler
                if {$ox0 >= $high || $ox1 <= $low} {
                    if {($step < 0 && $ox0 < $low - $widest) || ($step > 0 && $ox0 >= $high)} {
                        break
                    }
                    continue
                }
                if {$other_filler} {
                    incr fillers
                } else {
                    lappend blockers [$other_inst getName]
                }
            }
            foreach macro $macros {
                lassign $macro mx0 my0 mx1 my1 name
                if {$mx0 < $high && $mx1 > $low && $my0 < $y + $height && $my1 > $y} {
                    lappend blockers $name
                }
            }
            if {[llength $blockers] > 0} {
                violation padding "[$inst getName] ([[$inst getMaster] getName]) $side side at\
[box_text $low $y $high [expr {$y + $height}]]: [join $blockers {, }]"
            } elseif {$fillers > 0} {
                incr filler_sites
            }
        }
    }
}
lappend lines "padding: $padded cells with $padding_min_pins or more signal pins, $padding_sites site each side"
lappend lines "  padding sites held by a filler, which counts as free: $filler_sites"
lappend lines "  violations: [dict get $violations padding]"

# Reserved tracks
# A shape violates when a minimum-width wire on a reserved track would be
# closer to it than the spacing table allows. The rules stage's blockages on
# the tracks are not shapes and are skipped.
set layer [$tech findLayer $reserved_layer]
if {$layer eq "NULL"} {
    fail "no reserved layer $reserved_layer"
}
if {[catch {reserved_track_centres $block $layer $reserved_every $reserved_phase} reserved]} {
    fail $reserved
}
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set width [$layer getWidth]
set die [$block getDieArea]

# Shape against nearby tracks
proc check_track_shape {kind owner x0 y0 x1 y1} {
    global layer horizontal width reserved die
    incr ::track_shapes
    if {$horizontal} {
        set low $y0
        set high $y1
        set run [expr {min($x1, [$die xMax]) - max($x0, [$die xMin])}]
    } else {
        set low $x0
        set high $x1
        set run [expr {min($y1, [$die yMax]) - max($y0, [$die yMin])}]
    }
    set space [$layer getSpacing [expr {max($width, min($x1 - $x0, $y1 - $y0))}] [expr {max($run, 0)}]]
    set index [lsearch -sorted -integer -bisect $reserved [expr {$high + $space + $width / 2 - 1}]]
    while {$index >= 0} {
        set centre [lindex $reserved $index]
        set gap [expr {max($low - ($centre + $width / 2), ($centre - $width / 2) - $high)}]
        if {$gap >= $space} {
            if {$centre + $width / 2 <= $low} {
                break
            }
        } else {
            violation track "$kind of $owner at [box_text $x0 $y0 $x1 $y1],\
track at [um $centre] um, gap [um $gap] um, spacing [um $space] um"
        }
        incr index -1
    }
}

# Every shape on the layer
set track_shapes 0
if {[catch {layer_shapes $block $layer} shapes]} {
    fail $shapes
}
foreach shape $shapes {
    check_track_shape {*}$shape
}
lappend lines "reserved tracks: [llength $reserved] on $reserved_layer, every $reserved_every from index $reserved_phase;\
$track_shapes shapes on the layer"
lappend lines "  violations: [dict get $violations track]"

# Check report
puts [join $lines "\n"]
if {[llength $examples] > 0} {
    puts "first violations:"
    foreach line $examples {
        puts "  $line"
    }
}
set total [expr {[dict get $violations trunk] + [dict get $violations padding] + [dict get $violations track]}]
set summary "trunk [dict get $violations trunk], padding [dict get $violations padding], reserved tracks [dict get $violations track]"
if {$total > 0} {
    fail $summary
}
puts "rules check: PASS ($summary)"
