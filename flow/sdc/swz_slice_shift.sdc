# swz_slice scan shift mode, sclk at 100 MHz (ps, fF)

# Clock
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# Test pins
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] swz_environment.sdc]

# Typical-only macro views
# The SRAMs have only a typical Liberty view. Their delays are derated 10%
# both ways and their setup checks 10% more to stand in for the other corners.
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]

# Port budgets
# Every slice port gets 4.5 ns outside. That is the tester's 4 ns at the
# top's pins plus about 300 ps for up to 460 um of top wire, rounded up.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
