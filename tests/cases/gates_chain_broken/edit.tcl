# Bad input for the scan shift simulation: the SI pin of the 100th flop on
# the chain from scan_in[1] is tied low, so that chain no longer shifts.
# Sourced by tests/gates/netlist.tcl on the slice database.

set chain_port {scan_in[1]}
set position 100

# The flop whose SI pin a net reaches, through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
            set flop [next_flop [[$inst findITerm Y] getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

set port [$block findBTerm $chain_port]
if {$port eq "NULL"} {
    utl::error GATES 1 "no port $chain_port"
}
set flop [next_flop [$port getNet]]
for {set step 1} {$step < $position && $flop ne ""} {incr step} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
}
if {$flop eq ""} {
    utl::error GATES 2 "the chain from $chain_port has fewer than $position flops"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] gates_case_tie]
set low [odb::dbNet_create $block gates_case_low]
[$tie findITerm L] connect $low
set si [$flop findITerm SI]
$si disconnect
$si connect $low
puts "SI of [$flop getName], flop $position on the chain from $chain_port, tied low"
