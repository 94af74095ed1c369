# Clock gates in scan shift

# The kit's clock gate passes only a falling edge in OpenSTA once scan_en
# holds its SE pin at 1, so every gated register went untimed in shift mode
# (run r28's top: setup +812.3 ps at SS here, +219.7 ps in signoff). We move
# the case value from the port to the loads behind its buffer tree, and leave
# the gates' SE pins out of timing, as the constant did.
proc time_gated_registers_in_shift {} {
    set port [get_ports -quiet scan_en]
    if {$port eq ""} {
        return
    }
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "1"} {
        return
    }
    set net [get_nets -quiet scan_en]
    if {$net eq ""} {
        error "no net scan_en on the scan_en port"
    }

    # Loads through the buffer tree, with their values
    set held [dict create 0 {} 1 {}]
    set gate_pins {}
    set queue [list [list $net 1]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net value
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|HB)} $master]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend queue [list [get_nets -of_objects $output] $value]
            } elseif {[regexp {^INV} $master]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend queue [list [get_nets -of_objects $output] [expr {1 - $value}]]
            } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "SE"} {
                lappend gate_pins $pin
            } else {
                dict lappend held $value $pin
            }
        }
    }
    if {[llength $gate_pins] == 0} {
        return
    }

    unset_case_analysis $port
    foreach value {0 1} {
        if {[llength [dict get $held $value]] > 0} {
            set_case_analysis $value [dict get $held $value]
        }
    }
    set_false_path -to $gate_pins
    puts "scan_en case moved to [llength [dict get $held 0]] + [llength [dict get $held 1]] load pins;\
[llength $gate_pins] clock gate SE pins left out of timing"
}
