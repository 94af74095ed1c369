# Trial s11 (runs/s11_trunk_drops.rst): appended at run time to lines 1-360 of the trial's flow/scripts/top_eco.tcl,
# giving the round 2 route pass with one detailed_route in a fresh session and no DRT-1231 retry

# Nets cleared up front, in place of the DRT-1231 retry
set cleared {}
foreach name [split [string trim [expr {[info exists ::env(CLEAR_NETS)] ? $::env(CLEAR_NETS) : ""}]]] {
    if {$name eq ""} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 200 "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend cleared $name
}
puts "FRESH: cleared before routing: $cleared"
if {[info exists ::env(PREROUTE_DB)]} {
    write_db $build_dir/$::env(PREROUTE_DB).odb
}

file delete -force $report_dir/12_drc.rpt
set start [clock seconds]
detailed_route -output_drc $report_dir/12_drc.rpt \
    -droute_end_iter $detail_route_iterations -verbose 1
puts "FRESH: detailed_route [expr {[clock seconds] - $start}] s"
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}
set fh [open $report_dir/12_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $fh]]
close $fh
write_db $build_dir/$::env(ECO_OUTPUT).odb
puts "FRESH: round $round, [llength $changed] new or resized cells, [dict size $nets] nets rerouted, $violations detailed routing violations"
