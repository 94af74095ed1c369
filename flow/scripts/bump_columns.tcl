# Bump columns on the slices' centre lines
#
# Signoff feeds each slice's current in at the middle of its M6 supply pins,
# that is on the slice's centre line, and most of the top's drop lies on the
# M8 run from there to the nearest M9 strap of each net. With columns every
# 20 um from the die's edge, slices 1 and 5 sat under a VDD column with the
# nearest VSS strap 13.6 um away, and slices 3 and 7 the other way round
# (run r32: 2.09% on VSS, 2.16% on VDD). The column pitch is therefore the
# slice pitch over the smallest whole number of columns that keeps it at or
# below bump_column_pitch, and the columns stand so that each centre line lies
# midway between a VDD and a VSS column. Returns the pitch and the columns'
# x, in database units.
proc bump_columns {block column_pitch} {
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set centres {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] < 2} {
        utl::error FLW 140 "bump columns need at least two slice columns, found [llength $centres]"
    }
    set slice_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
    for {set i 2} {$i < [llength $centres]} {incr i} {
        if {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]] != $slice_pitch} {
            utl::error FLW 141 "the slice columns are not evenly spaced: [lmap c $centres {expr {$c / double($dbu)}}] um"
        }
    }
    set count [expr {int(ceil($slice_pitch / ($column_pitch * $dbu)))}]
    if {$slice_pitch % $count != 0} {
        utl::error FLW 142 "the slice pitch of [expr {$slice_pitch / double($dbu)}] um does not split into $count bump columns on the database grid"
    }
    set pitch [expr {$slice_pitch / $count}]
    set x [expr {[lindex $centres 0] - $pitch / 2}]
    while {$x - $pitch > [$die xMin]} {
        incr x -$pitch
    }
    set columns {}
    for {} {$x < [$die xMax]} {incr x $pitch} {
        lappend columns $x
    }
    return [list $pitch $columns]
}
