# Hand-off abstract, netlists and parasitics

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/power.tcl
source $flow_dir/config/route.tcl
source $flow_dir/scripts/handoff_supply.tcl

set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(HANDOFF_DB)

add_supply_pins

# Abstract LEF
source $flow_dir/scripts/handoff_abstract.tcl

# Verilog netlists
# Taps and fillers have no signal pin and no timing view, so both netlists
# leave them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v

# Extracted parasitics
foreach {cut ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/${design}_ss.spef

# The platform's extraction rules hold one process corner (DensityModel 0),
# so the TT and FF parasitics are copies of the one extraction.
file copy -force $out/${design}_ss.spef $out/${design}_tt.spef
file copy -force $out/${design}_ss.spef $out/${design}_ff.spef
