# Trial s10: the router's design-rule check over the die of a routed database (the baseline for held_check.tcl)
source $::env(FLOW_DIR)/scripts/session.tcl
read_physical_views
read_db $::env(HELD_SPLICED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(HELD_CHECK_REPORT) -marker_name base
