# Detailed placement and setup repair

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/place.tcl

open_checkpoint 6_gpl.odb
apply_rules

# The pin edge bands served global placement only. The legalizer takes any
# blockage as a hard one, so they are removed here, and the room that they
# left stays free for the hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/7_check_placement.txt
check_macros
global_connect
check_supply_pins

report_placement 7_dpl
save_checkpoint 7_dpl
