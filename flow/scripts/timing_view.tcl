# Timing view of a hardened level

# Check tables
# write_timing_model gives each input one scalar setup and hold value,
# without derate and at the session's input slew. We table them over the
# pin's slew with the derate in. The axis runs past the 454 ps that the top's
# wires reach at SS (run r22) and starts at zero, the slew of an undriven
# port.
set view_input_slews {0 25 50 100 200 300 450 600}

# Clock-to-output arcs
# A view holds one arc per output, and the model's arc is the late one,
# which the top needs for setup at SS. At FF, where the top's hold is
# critical, the arc moves to the early arrival. The view pair sets each
# corner both ways (ABSTRACT_ARRIVAL).
set view_output_arrival {SS max TT max FF min}

# Slew limit on every input pin (ps), the kit cells' default
# write_timing_model gives the pins none, and the top's repairs then ignored
# the slice pins. Run r25 reached u_slice3/scan_in[0] with 618.6 ps.
set view_input_max_transition 320

# Completes a view that write_timing_model wrote. It changes the session's
# constraints, so it comes last.
proc finish_timing_view {path corner} {
    set inputs [all_inputs -no_clocks]
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] [get_name $clock]
        }
    }

    # A virtual twin of each clock launches the inputs. The SDC's budgets
    # refer to a register's clock pin and so move with the derate. Removing
    # one makes OpenSTA fail later on, so their paths are cut instead.
    set real_clocks [all_clocks]
    foreach clock $real_clocks {
        set name [get_name $clock]
        create_clock -name view_$name -period [get_property $clock period]
        set_false_path -from $clock -through $inputs
        foreach other $real_clocks {
            if {$other ne $clock} {
                set_false_path -from [get_clocks view_$name] -to $other
            }
        }
    }
    set_false_path -from $inputs -to [all_outputs]
    set_load 0 [all_outputs]

    set derated [view_input_slacks $real_clocks $inputs $::view_input_slews]
    unset_timing_derate
    set nominal [view_input_slacks $real_clocks $inputs 0]

    # Early and late output arrivals
    set shifts {}
    if {[dict get $::view_output_arrival $corner] eq "min"} {
        set arrivals {}
        foreach side {max min} {
            foreach rf {rise fall} {
                foreach end [find_timing_paths -path_delay $side -${rf}_to [all_outputs] \
                        -group_path_count 1000000 -endpoint_path_count 1] {
                    set point [lindex [get_property $end points] end]
                    dict set arrivals [get_full_name [get_property $end endpoint]] $rf $side \
                        [get_property $point arrival]
                }
            }
        }
        dict for {port edges} $arrivals {
            dict for {rf sides} $edges {
                if {[dict exists $sides max] && [dict exists $sides min]} {
                    dict set shifts $port $rf [expr {[dict get $sides min] - [dict get $sides max]}]
                }
            }
        }
    }

    set fh [open $path]
    set text [read $fh]
    close $fh
    if {[catch {rewrite_timing_view $text $clocks $derated $nominal $shifts $::view_input_slews \
            $::view_input_max_transition} text]} {
        utl::error FLW 112 "$path: $text"
    }
    set fh [open $path w]
    puts -nonewline $fh $text
    close $fh
}

# Input slacks
proc view_input_slacks {clocks inputs slews} {
    set slacks {}
    foreach clock $clocks {
        set name [get_name $clock]
        set_input_delay 0 -clock [get_clocks view_$name] -add_delay $inputs
        foreach slew $slews {
            set_input_transition $slew $inputs
            foreach port $inputs {
                set pin [sta::get_port_pin $port]
                foreach side {max min} {
                    foreach rf {rise fall} {
                        set slack [view_number [get_property $pin slack_${side}_$rf]]
                        if {$slack ne ""} {
                            dict set slacks "$name [get_full_name $port] $side $rf $slew" $slack
                        }
                    }
                }
            }
        }
        unset_input_delay -clock [get_clocks view_$name] $inputs
    }
    return $slacks
}

# Finite figure or empty
proc view_number {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# Model rewrite
# Each check value becomes the model's nominal one plus the change of the
# pin's slack from nominal at zero slew to derated at each slew.
proc rewrite_timing_view {text clocks derated nominal shifts slews {max_transition ""}} {
    set template input_slew_check
    set inserted 0
    set index [join [lmap slew $slews {format %.5f $slew}] ", "]
    set lines {}
    set pin ""
    set related ""
    set type ""
    set checks 0
    set moved 0
    set pending ""
    set limited 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*cell \(} $line] && !$inserted} {
            lappend lines "  lu_table_template($template) \{" \
                "    variable_1 : constrained_pin_transition;" \
                "    index_1(\"$index\");" "  \}"
            set inserted 1
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        }

        # Input check value
        if {[regexp {^(\s*)(rise|fall)_constraint\((\w+)\) \{} $line -> indent rf table]} {
            if {$table ne "scalar"} {
                error "$pin: $type $rf constraint is a $table table, not a scalar"
            }
            if {![regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
                error "$pin: constraint under timing type '$type'"
            }
            if {![dict exists $clocks $related]} {
                error "$pin: $type check on '$related', which is no clock pin"
            }
            set pending [list $indent $rf [expr {$check eq "setup" ? "max" : "min"}] [dict get $clocks $related]]
            continue
        }
        if {$pending ne ""} {
            lassign $pending indent rf side clock
            if {![regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
                error "$pin: $type $rf constraint has no single value: [string trim $line]"
            }
            set key "$clock $pin $side $rf"
            if {![dict exists $nominal "$key 0"]} {
                error "$pin: no $side slack on $clock for its $type check"
            }
            set values {}
            foreach slew $slews {
                if {![dict exists $derated "$key $slew"]} {
                    error "$pin: no derated $side slack on $clock at $slew ps"
                }
                set change [expr {[dict get $nominal "$key 0"] - [dict get $derated "$key $slew"]}]
                lappend values [format %.5f [expr {$value + $change}]]
            }
            lappend lines "$indent${rf}_constraint($template) \{" \
                "$indent  values(\"[join $values ", "]\");"
            set pending ""
            incr checks
            continue
        }

        # Early clock-to-output delay
        if {[dict size $shifts] > 0 && $type in {rising_edge falling_edge}
                && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
            if {![dict exists $shifts $pin $rf]} {
                error "$pin: no early arrival for its $type $rf arc"
            }
            set pending_shift [dict get $shifts $pin $rf]
        }
        if {[info exists pending_shift] && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent list]} {
            set values [lmap value [split $list ","] {format %.5f [expr {[string trim $value] + $pending_shift}]}]
            set line "${indent}values(\"[join $values ","]\");"
            unset pending_shift
            incr moved
        }
        lappend lines $line

        # Input slew limit
        if {$max_transition ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
            lappend lines "${indent}max_transition : $max_transition;"
            incr limited
        }
    }
    if {!$inserted} {
        error "the model has no cell group"
    }
    if {$checks == 0} {
        error "the model has no input check"
    }
    if {$max_transition ne "" && $limited == 0} {
        error "the model has no input pin for the slew limit"
    }
    if {[dict size $shifts] > 0 && $moved == 0} {
        error "the model has no clock-to-output arc"
    }
    return [join $lines "\n"]
}
