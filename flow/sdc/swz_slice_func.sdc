# swz_slice functional mode, sclk at 1.0 GHz (ps, fF)

# Clock
create_clock -name sclk -period 1000 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# Test pins
# scan_en low selects the functional data input of every scan flop and lets the
# clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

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
# Each budget is the top's share of a path through a slice pin, at the slow corner
# with 5% derate. We count 60 ps for a flop's clock to output, 0.6 ps/um of
# repeated M4 or M6 wire and 20 ps of setup, plus 30 ps of skew between the top's
# registers and the slice's. A path into the slice is the top's flop, its logic and
# the wire; a path out of it is the wire, the top's logic and its setup.
#
#   pins     far end                        into the slice       out of the slice     budget
#   out_*    X1 beside the pins, 30 um      60 + 20 + 20 = 100   20 + 40 + 20 = 80    200
#   req_*    north port row, 210 um         60 + 25 + 130 = 215  130 + 60 + 20 = 210  350
#   others   spine to west end, 460 um      60 + 280 + 20 = 360  280 + 100 + 20 = 400 550
#
# With 550 ps outside, a pin still has about 400 ps to or from its register inside
# the slice, which the pin registers need only a fraction of.

# Crossbar output, to X1
set_input_delay {*}$outside -max 200 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 200 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# Request lane, from the north port row
set_input_delay {*}$outside -max 350 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 350 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Page requests and fills, to and from the miss arbiter
set miss_inputs [get_ports {miss_ready fill_*}]
set_input_delay {*}$outside -max 550 $miss_inputs
set_input_delay {*}$outside -min 0 $miss_inputs
set_output_delay {*}$outside -max 550 [get_ports miss_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports miss_* -filter "direction == output"]

# Configuration broadcast and reset, from the west end of the spine
set_input_delay {*}$outside -max 550 [get_ports {cfg_* srst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* srst_n}]

# Fault records, to the shared bus
set_output_delay {*}$outside -max 550 [get_ports flt_*]
set_output_delay {*}$outside -min 0 [get_ports flt_*]

# Scan, from and to the west edge
set_input_delay {*}$outside -max 550 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
