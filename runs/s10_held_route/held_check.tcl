# Trial s10: the spliced top read back, its counts compared, and the router's design-rule check over the die
source $::env(FLOW_DIR)/scripts/session.tcl
read_physical_views
read_def $::env(HELD_SPLICED_DEF)
set block [ord::get_db_block]
set connected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { incr connected }
    }
}
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] $connected]
set expected [split [string trim [exec cat $::env(HELD_COUNTS)]] " "]
puts "held check: counts $counts, before $expected"
write_db $::env(HELD_SPLICED_DB)
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(HELD_CHECK_REPORT) -marker_name held
