# Session s12 (runs/s12_top_rebuild.rst): script as run on run r26's preview databases (build s12); paths are those of the session
read_db /var/cache/melilla-s12/swz_top/12_eco_setup_1.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set b [$inst getBBox]; puts "SLICE [$inst getName] [expr {[$b xMin]/1000.}] [expr {[$b yMin]/1000.}] [expr {[$b xMax]/1000.}] [expr {[$b yMax]/1000.}]" } }
foreach n {u_crossbar.u_x1_3.entry0\\[44\\]_reg u_crossbar.u_x1_2.entry1\\[2\\]_reg u_crossbar.u_x1_7.entry0\\[51\\]_reg u_crossbar.u_x1_7.entry0\\[21\\]_reg} {
  set inst [$block findInst $n]
  if {$inst eq "NULL"} { puts "no $n"; continue }
  set b [$inst getBBox]
  puts "INST $n [[$inst getMaster] getName] [expr {[$b xMin]/1000.}] [expr {[$b yMin]/1000.}] [$inst getOrient]"
  # neighbours within 1 um
  foreach o [$block getInsts] {
    set ob [$o getBBox]
    if {[$ob xMax] >= [$b xMin]-1000 && [$ob xMin] <= [$b xMax]+1000 && [$ob yMax] >= [$b yMin]-300 && [$ob yMin] <= [$b yMax]+300 && $o ne $inst} {
      puts "   near [$o getName] [[$o getMaster] getName] [expr {[$ob xMin]/1000.}] [expr {[$ob yMin]/1000.}]"
    }
  }
}
