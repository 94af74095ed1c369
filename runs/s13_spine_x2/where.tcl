# Lane X2 registers, their data drivers and the ready flops by place
# Usage: WHERE_DB=path/to/db.odb openroad -no_init -exit where.tcl
read_db $::env(WHERE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc loc {inst} { set b [$inst getBBox]; return [format "%.1f,%.1f" [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}]] }
for {set l 0} {$l < 8} {incr l} {
  set xs {}; set ys {}; set dx {}; set dy {}
  foreach inst [$block getInsts] {
    set n [$inst getName]
    if {![string match "u_crossbar.u_lane_$l.u_port.in_data*_reg" $n]} continue
    set b [$inst getBBox]
    lappend xs [$b xMin]; lappend ys [$b yMin]
    set d [$inst findITerm D]
    set net [$d getNet]
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set bb [[$it getInst] getBBox]; lappend dx [$bb xMin]; lappend dy [$bb yMin] } }
  }
  proc mean {l} { expr {[tcl::mathop::+ {*}$l] / double([llength $l]) / 1000.0} }
  puts [format "lane %d: %d regs at mean (%.1f, %.1f) y range %.1f..%.1f; D drivers mean (%.1f, %.1f)" $l [llength $xs] [mean $xs] [mean $ys] [expr {[tcl::mathfunc::min {*}$ys]/1000.0}] [expr {[tcl::mathfunc::max {*}$ys]/1000.0}] [mean $dx] [mean $dy]]
  foreach pat [list "u_crossbar.u_lane_$l.port_in_ready_reg" "u_crossbar.u_lane_$l.x2_valid_reg" "u_crossbar.u_lane_$l.u_x2_gate*" "u_crossbar.u_lane_$l.u_port.main_valid_reg" "u_crossbar.u_lane_$l.u_port.main_data\[0\]_reg"] {
    foreach inst [$block getInsts] { if {[string match $pat [$inst getName]]} { puts "   [$inst getName] [[$inst getMaster] getName] [loc $inst]" } }
  }
}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { puts "[$inst getName] [loc $inst] [[$inst getBBox] xMax] [[$inst getBBox] yMax]" } }
puts "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
