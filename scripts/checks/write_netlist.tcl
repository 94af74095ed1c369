# Netlist without physical cells

foreach name {NETLIST_DB NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![file exists $::env(NETLIST_DB)]} {
    puts "FAIL: no database $::env(NETLIST_DB)"
    exit 1
}
read_db $::env(NETLIST_DB)

# Cells without a signal pin: taps, fill, decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist of [[ord::get_db_block] getName] written to $::env(NETLIST_OUT)"
