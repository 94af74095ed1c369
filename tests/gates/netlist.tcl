# Verilog netlist of a database for gate-level simulation, without the
# physical-only cells (taps, fillers, decaps), which have no signal pins.
# GATES_EDIT may name a script that changes the design before it is written,
# which is how the bad inputs in tests/cases are made.

read_db $::env(GATES_ODB)
set block [ord::get_db_block]

if {[info exists ::env(GATES_EDIT)] && $::env(GATES_EDIT) ne ""} {
    source $::env(GATES_EDIT)
}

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

write_verilog -remove_cells $physical $::env(GATES_NETLIST)
puts "netlist of [$block getName], [llength [$block getInsts]] instances, written to $::env(GATES_NETLIST)"
