# Early top IR drop

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/power.tcl

read_timing_views TT
read_db $build_dir/7_dpl.odb
read_constraints
estimate_parasitics -placement
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0.15
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0.15

# Slice power
set fh [open $::env(SLICE_DIR)/swz_slice_power.txt]
set slice_power [read $fh]
close $fh
set cell_mw [dict get $slice_power cell_mw]
set macro_mw [dict get $slice_power macro_mw]
set slice_mw [expr {$cell_mw + $macro_mw}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "swz_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
    }
}

# Static IR per net
set lines [list [format "slice power %.2f mW (cells %.2f, macros %.2f)" $slice_mw $cell_mw $macro_mw]]
foreach {net voltage} [list $power_net $ir_voltage $ground_net 0] {
    set_pdnsim_net_voltage -net $net -voltage $ir_voltage
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.loc \
        -voltage_file $report_dir/ir_$net.voltage.csv
    set log [utl::teeStringEnd]
    regexp {Worstcase IR drop:\s+([0-9.e+-]+)\s*V} $log -> drop
    regexp {Total power\s*:\s+([0-9.e+-]+)\s*W} $log -> total
    lappend lines [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V (top share 2.4%%), total power %.1f mW" \
        $net [expr {1000 * $drop}] [expr {100 * $drop / $ir_voltage}] $ir_voltage [expr {1000 * $total}]]
}
set fh [open $report_dir/ir.txt w]
puts $fh [join $lines "\n"]
close $fh
puts [join $lines "\n"]
