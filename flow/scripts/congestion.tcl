# Early top congestion

source $::env(FLOW_DIR)/scripts/session.tcl

open_checkpoint 7_dpl.odb
apply_rules
set_global_routing_layer_adjustment $signal_bottom_layer-[lindex $routing_layers 1] 0.25

utl::teeStringBegin
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion_markers.rpt
set log [utl::teeStringEnd]

# Spine extent
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set spine_y0 [$core yMin]
set spine_y1 [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set spine_y0 [expr {max($spine_y0, [$box yMax])}]
        } else {
            set spine_y1 [expr {min($spine_y1, [$box yMin])}]
        }
    }
}

# Congested cells
set total 0
set spine 0
set markers {}
if {[file exists $report_dir/congestion_markers.rpt]} {
    set fh [open $report_dir/congestion_markers.rpt]
    set markers [read $fh]
    close $fh
}
foreach line [split $markers "\n"] {
    if {[regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\) - \(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
        incr total
        set y [expr {($y0 + $y1) / 2.0 * $dbu}]
        if {$y > $spine_y0 && $y < $spine_y1} {
            incr spine
        }
    }
}

# Congestion report
set lines [list [format "spine from y = %.1f to %.1f um" [expr {$spine_y0 / double($dbu)}] [expr {$spine_y1 / double($dbu)}]] \
    "congested global-route cells: $total, of which in the spine: $spine"]
set table 0
foreach line [split $log "\n"] {
    if {[string match "*Layer*Resource*Demand*" $line]} {
        set table 1
    }
    if {$table} {
        lappend lines $line
        if {[string match "Total*" [string trim $line]]} {
            set table 0
        }
    }
}
set fh [open $report_dir/congestion.txt w]
puts $fh [join $lines "\n"]
close $fh
