# Trial s11: the second M7 supply lines of the dense strips cut back to the
# slices on a copy of a top database, as the changed top_pdn.tcl draws them
# Usage: IN_DB=... OUT_DB=... openroad -exit runs/s11_trunk_drops/trim_dense.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A dense line sits half a pair pitch off the regular lines of its net, so
# its centre has another residue modulo the 0.384 um pitch
set pitch 384
set lines_cut 0
set spans_kept 0
set vias_removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set lines {}
        set residues {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend lines [list $box $centre]
                dict incr residues [expr {$centre % $pitch}]
            }
        }
        if {[llength $lines] == 0} {
            continue
        }
        set regular [lindex [lsort -stride 2 -index 1 -integer -decreasing $residues] 0]

        set dense {}
        foreach line $lines {
            lassign $line box centre
            if {$centre % $pitch == $regular} {
                continue
            }
            set spans {}
            foreach slice $slices {
                lassign $slice x0 y0 x1 y1
                if {$centre > $x0 && $centre < $x1} {
                    lappend spans [list $y0 $y1]
                }
            }
            dict set dense $centre [list $box $spans]
        }

        # Landing and M8 vias on a dense line outside its spans
        set removed {}
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            lassign [$box getViaXY] x y
            if {![dict exists $dense $x]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL" || [$via getName] ni {VIA67 VIA78}} {
                continue
            }
            set inside 0
            foreach span [lindex [dict get $dense $x] 1] {
                if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend removed $box
            }
        }
        foreach box $removed {
            odb::dbSBox_destroy $box
            incr vias_removed
        }

        dict for {centre item} $dense {
            lassign $item box spans
            set x0 [$box xMin]
            set x1 [$box xMax]
            odb::dbSBox_destroy $box
            incr lines_cut
            foreach span $spans {
                odb::dbSBox_create $swire $m7 $x0 [lindex $span 0] $x1 [lindex $span 1] STRIPE
                incr spans_kept
            }
        }
    }
}
puts "dense M7 lines cut: $lines_cut, spans kept: $spans_kept, vias removed: $vias_removed"
write_db $::env(OUT_DB)
