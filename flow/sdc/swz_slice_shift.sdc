# swz_slice scan shift mode, sclk at 100 MHz (ps, fF)

# Clock
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# Test pins
# scan_en high shifts every chain, and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] swz_environment.sdc]

# Typical-only macro views
# The way, descriptor and replay queue macros have only a typical Liberty view, so
# their delays take 10% both ways and their setup checks 10% more at every corner.
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]

# Port budgets
# The tester gives the top's pins 4 ns on each side, and a scan chain crosses at most
# 460 um of the top between its pin and a slice, about 300 ps. We round that up to
# 4.5 ns for every slice port, which leaves 5.5 ns inside the slice.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
