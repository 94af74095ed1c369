# Hand-off view read-back at SS

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set readback $::env(READBACK_DIR)
source $flow_dir/config/platform.tcl
source $flow_dir/scripts/handoff_figures.tcl
source $flow_dir/scripts/shift_clock_gates.tcl

# Ports, from the netlist's declarations
set fh [open $views/$design.v]
set declarations {}
set names {}
set port_bits 0
set buses 0
while {[gets $fh line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} {
        lappend declarations "  $direction ${range}$name;"
        lappend names $name
        if {$range eq ""} {
            incr port_bits
        } else {
            incr port_bits [expr {abs($msb - $lsb) + 1}]
            incr buses
        }
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $fh
if {[llength $names] == 0} {
    error "$views/$design.v declares no ports of $design"
}

# Wrapper around the level
set wrapper $readback/${design}_${mode}_$view.v
if {$view in {wrapper liberty pair}} {
    set fh [open $wrapper w]
    puts $fh "module ${design}_wrapper ([join $names {, }]);"
    puts $fh [join $declarations "\n"]
    puts $fh "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $fh "endmodule"
    close $fh
}

# Cell and slice libraries
suppress_msg 1212
foreach lib [concat [kit_libs SS $place_vts] $macro_libs] {
    checked {} read_liberty $lib
}
if {$design eq "swz_top" && $view ni {liberty pair}} {
    checked {} read_liberty -max $::env(SLICE_DIR)/swz_slice_${mode}_ss_late.lib
    checked {} read_liberty -min $::env(SLICE_DIR)/swz_slice_${mode}_ss_early.lib
}
set report $readback/${design}_${mode}_$view.txt

if {$view eq "netlist"} {
    checked {} read_verilog $views/$design.v
    checked {} link_design $design
    checked {} read_sdc $views/${design}_$mode.sdc
    time_gated_registers_in_shift
    checked {} read_spef $views/${design}_ss.spef

    # The same tool on the same parasitics and constraints, so the figures
    # must agree to the printed resolution
    set figures [dict merge [boundary_figures] [annotation_figures]]
    set failures [compare_figures $readback/${design}_${mode}_full_reference.txt $figures 0.01 {} $report]

    # The other corners' parasitics annotate the same nets as SS
    set fh [open $report a]
    foreach corner {tt ff} {
        checked {} read_spef $views/${design}_$corner.spef
        set annotation [annotation_figures]
        puts $fh "$corner SPEF: [dict get $annotation {unannotated drivers}] unannotated and\
[dict get $annotation {partially unannotated drivers}] partially unannotated drivers"
        dict for {key value} $annotation {
            if {$value != [dict get $figures $key]} {
                incr failures
                puts $fh "FAIL $corner SPEF: $key $value, SS $key [dict get $figures $key]"
            }
        }
    }

    # Ports of every corner's view
    foreach corner {ss tt ff} {
        checked {} read_liberty $views/${design}_${mode}_$corner.lib
        set pins [llength [get_lib_pins ${design}_${mode}_$corner/$design/*]]
        set expected [expr {$port_bits + $buses}]
        if {$pins != $expected} {
            incr failures
            puts $fh "FAIL ${design}_${mode}_$corner.lib: $pins pins, $expected in the netlist"
        } else {
            puts $fh "${design}_${mode}_$corner.lib: cell $design with $pins pins, as in the netlist"
        }
    }

    # Arcs in shift
    # A pin with an arc in the functional view keeps one in shift, where the
    # clock gates are open. Run r28's shift views had lost 1,360 of the
    # top's 1,418 such pins, because the gated registers went untimed.
    if {$mode eq "shift"} {
        checked {{Warning 1111: cell .* not found in cell}} read_liberty $views/${design}_func_ss.lib
        set functional [pins_with_arcs ${design}_func_ss/$design]
        set shift [pins_with_arcs ${design}_shift_ss/$design]
        set lost [lmap pin $functional {expr {$pin in $shift ? [continue] : $pin}}]
        if {[llength $lost] > 0} {
            incr failures
            puts $fh "FAIL ${design}_shift_ss.lib: [llength $lost] of the [llength $functional] pins with\
an arc in ${design}_func_ss.lib have none, first [lindex $lost 0]"
        } else {
            puts $fh "${design}_shift_ss.lib: every one of the [llength $functional] pins with an arc in\
${design}_func_ss.lib has an arc"
        }
    }
    close $fh
} elseif {$view eq "wrapper"} {
    checked {} read_verilog $views/$design.v
    checked {} read_verilog $wrapper
    checked {} link_design ${design}_wrapper

    # The SDC is read in the block's own scope. It names its design, which
    # OpenSTA does not accept below the top and says so.
    current_instance u_block
    checked {{Warning 347: .*current_design for other than top cell}} read_sdc $views/${design}_$mode.sdc
    time_gated_registers_in_shift
    current_instance

    # The SPEF goes to the wrapper's level first. Read under the instance, a
    # port net's parasitics attach to the block's pin, and the wrapper's
    # port finds none. Without the sclk port's wire, the port budgets'
    # reference register read 32.6 ps early (run r22).
    file mkdir $::env(BUILD_DIR)
    set spef $::env(BUILD_DIR)/${design}_${mode}_wrapper.spef
    wrapper_parasitics $views/${design}_ss.spef $spef $design u_block
    checked {} read_spef $spef
    set figures [dict merge [boundary_figures] [annotation_figures]]
    set failures [compare_figures $readback/${design}_${mode}_full_reference.txt $figures 25.0 {} $report]
} elseif {$view in {liberty pair}} {
    # The pair's late half times setup and its early half hold, so hold at
    # the outputs is compared too
    if {$view eq "liberty"} {
        checked {} read_liberty $views/${design}_${mode}_ss.lib
    } else {
        checked {} read_liberty -max $views/${design}_${mode}_ss_late.lib
        checked {} read_liberty -min $views/${design}_${mode}_ss_early.lib
    }
    checked {} read_verilog $wrapper
    checked {} link_design ${design}_wrapper
    checked {} read_sdc $readback/${design}_${mode}_boundary.sdc
    time_gated_registers_in_shift

    # write_timing_model fits each output's delay to the load from its last
    # driver, which the comparison allows for with 1 ps
    set excluded {
        {^setup to clock } {the view holds no register-to-register path}
        {^hold to } {the view holds only the late clock-to-output delay, so hold at the outputs reads optimistic}
        annotated {the view holds no parasitics}
    }
    if {$view eq "pair"} {
        set excluded {
            {^(setup|hold) to clock } {the view holds no register-to-register path}
            annotated {the view holds no parasitics}
        }
    }

    # Ports under an exception (the reset pins' bound that ignores clock
    # latency) have arcs taken from the clock pin, which cannot express it
    set fh [open $readback/${design}_${mode}_boundary.sdc]
    foreach line [split [read $fh] "\n"] {
        if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]} {
            foreach {match ports} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
                foreach port $ports {
                    dict set excluded "^(setup|hold) from [port_group $port]\$" "the port carries an exception"
                }
            }
        }
    }
    close $fh
    set failures [compare_figures $readback/${design}_${mode}_boundary_reference.txt [boundary_figures] 1.0 \
        $excluded $report]
} elseif {$view eq "supplies"} {
    checked {} read_verilog $views/$design.pg.v

    # The kit's SRAM views have no supply pins, so the SRAMs' supply
    # connections are reported as unknown ports, and only theirs may be
    set log [checked {{Warning 201: .* port (VDD|VSS) not found}} link_design $design]
    set masters {}
    foreach cell [get_cells *] {
        dict set masters [get_full_name $cell] [get_property $cell ref_name]
    }
    set lines [list "[dict size $masters] instances"]
    set failures 0
    set unknown {VDD 0 VSS 0}
    foreach {line instance supply} [regexp -all -inline -line {instance \\?(\S+)\s+port (VDD|VSS) not found} $log] {
        dict incr unknown $supply
        if {![dict exists $masters $instance] || [dict get $masters $instance] ni $macro_names} {
            incr failures
            lappend lines "FAIL $instance has no supply pin $supply in its view"
        }
    }

    # Supply pins are not timing pins, so they are counted from report_net,
    # whose count takes in the port
    foreach supply {VDD VSS} {
        set pins 0
        if {[llength [get_ports -quiet $supply]] == 1} {
            regexp {Number of pins: (\d+)} [checked {} report_net $supply] -> pins
        }
        set expected [expr {[dict size $masters] - [dict get $unknown $supply] + 1}]
        if {$pins != $expected} {
            incr failures
            lappend lines "FAIL $supply: $pins pins with the port, $expected expected"
        } else {
            lappend lines "$supply: port and [expr {$pins - 1}] instance pins,\
[dict get $unknown $supply] SRAM pins without a view"
        }
    }
    set fh [open $report w]
    puts $fh [join $lines "\n"]
    close $fh
    puts [join $lines "\n"]
} else {
    error "HANDOFF_VIEW is $view, not netlist, wrapper, liberty, pair or supplies"
}

set verdict pass
if {$failures > 0} {
    set verdict "FAIL ($failures)"
}
set fh [open $report a]
puts $fh "$view read-back of $design in $mode: $verdict"
close $fh
if {$failures > 0} {
    error "$failures read-back figures of the $view views of $design ($mode) are off, see $report"
}
