# Hand-off timing model and SDC

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/power.tcl
source $flow_dir/scripts/handoff_supply.tcl
source $flow_dir/scripts/timing_view.tcl
source $flow_dir/scripts/shift_clock_gates.tcl

set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set suffix [string tolower $::env(HANDOFF_CORNER)]
set corner [string toupper $suffix]

# Early and late views
# A view of the pair keeps only the early (min) or late (max) clock-to-output
# arcs, and the top's half reads the slice's half of the same side.
set arrival [expr {[info exists ::env(HANDOFF_ARRIVAL)] ? $::env(HANDOFF_ARRIVAL) : ""}]
set view_name ${design}_${mode}_$suffix
set slice_view swz_slice_${mode}_$suffix
if {$arrival ne ""} {
    if {$arrival ni {min max}} {
        utl::error FLW 115 "HANDOFF_ARRIVAL is '$arrival', neither min nor max"
    }
    dict set ::view_output_arrival $corner $arrival
    set half [dict get {min early max late} $arrival]
    append view_name _$half
    append slice_view _$half
}

# Views at this corner
# The top reads the slice's view of the same mode, because case analysis on
# scan_en changes the slice's arcs.
source $platform_dir/liberty_suppressions.tcl
set libs [concat [kit_libs $corner $place_vts] $macro_libs]
if {$design eq "swz_top"} {
    lappend libs $::env(SLICE_DIR)/$slice_view.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
add_supply_pins
read_spef $out/${design}_$suffix.spef

# Constraints without driving cells
# write_timing_model counts a port's driving cell into every arc from that
# port, so set_driving_cell is a no-op here and the hand-off SDC has none.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints

# The SDC is read after the parasitics so that its port budgets refer to the
# routed clock tree. The SPEF is then read again, because OpenSTA keeps the
# parasitics that it reduced with the SDC's output loads, and
# write_timing_model would count those loads twice.
read_spef $out/${design}_$suffix.spef
if {$corner eq "SS" && $arrival eq ""} {
    write_sdc -no_timestamp $out/${design}_$mode.sdc
}

# Gated registers in shift, after the hand-off SDC is written
time_gated_registers_in_shift

set library $out/$view_name.lib
write_timing_model -library_name $view_name -cell_name $design $library
finish_timing_view $library $corner

# Supply pins
# write_timing_model writes the supply terminals as plain inputs, which then
# get a slew limit. They become pg_pins on the library's nominal voltage, as
# in the kit's views.
set fh [open $library]
set text [read $fh]
close $fh
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    utl::error FLW 101 "$library has no nominal voltage"
}
set maps ""
foreach {net type volts} [list $power_net primary_power $voltage $ground_net primary_ground 0] {
    set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*(max_transition : \[0-9.\]+;\\s*)?capacitance : \[0-9.\]+;\\s*\\}"
    set pg_pin "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
    if {[regsub $pin $text $pg_pin text] != 1} {
        utl::error FLW 102 "$library has no supply pin $net"
    }
    append maps "  voltage_map ($net, $volts);\n"
}
if {[regsub {library \([^)]*\) \{\n} $text "&$maps" text] != 1} {
    utl::error FLW 103 "$library has no library group"
}
set fh [open $library w]
puts -nonewline $fh $text
close $fh
