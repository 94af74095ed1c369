# Extraction to SPEF

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/route.tcl

read_db $::env(EXTRACT_DB)
foreach {cut ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
