# Bad input for the four-state simulation: the flop behind the slice's
# out_valid loses its reset. Its D pin is fed from its own QN through an
# inverter, so it keeps its power-up value, which is unknown in simulation.
# Sourced by tests/gates/netlist.tcl on the slice database.

set port_name out_valid

# Flops in the fan-in of the port, up to four cells back
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
    utl::error GATES 3 "no port $port_name"
}
set nets [list [$port getNet]]
set flops {}
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                lappend flops $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
    }
    set nets $next
}

# The port's own flop carries its name
set flop ""
foreach inst [lsort -unique $flops] {
    if {[string match ${port_name}* [$inst getName]]} {
        set flop $inst
    }
}
if {$flop eq ""} {
    utl::error GATES 4 "no flop named after $port_name in its fan-in"
}

set hold [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] gates_case_hold]
set feedback [odb::dbNet_create $block gates_case_feedback]
[$hold findITerm A] connect [[$flop findITerm QN] getNet]
[$hold findITerm Y] connect $feedback
set d [$flop findITerm D]
$d disconnect
$d connect $feedback
puts "D of [$flop getName], behind $port_name, now holds its own value"
