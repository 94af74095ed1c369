# swz_top scan shift mode, both clocks at 100 MHz (ps, fF)

# Clocks
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test pins
# scan_mode high bypasses both reset synchronizers, so the reset pins drive the
# resets directly and are timed like any other input.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high shifts every chain, and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] swz_environment.sdc]

source /opt/signoff/sdc.tcl
set sclk_outside [at_mean_arrival sclk]
set hclk_outside [at_mean_arrival hclk]

# Scan chains 0 to 38 shift on sclk and chain 39 on hclk
set sclk_scan_in {}
set sclk_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
    lappend sclk_scan_in [get_ports "scan_in\[$bit\]"]
    lappend sclk_scan_out [get_ports "scan_out\[$bit\]"]
}
set hclk_scan_in [get_ports {scan_in[39]}]
set hclk_scan_out [get_ports {scan_out[39]}]

# The tester gives every pin 4 ns on each side of its clock
# sclk: requests, L2 lanes, page-table master, reset, test pins and chains 0 to 38
set sclk_inputs [concat [get_ports {req* l2* axi_*} -filter "direction == input"] [get_ports {srst_n scan_en scan_mode}] $sclk_scan_in]
set sclk_outputs [concat [get_ports {req* l2* axi_*} -filter "direction == output"] $sclk_scan_out]
set_input_delay {*}$sclk_outside -max 4000 $sclk_inputs
set_input_delay {*}$sclk_outside -min 0 $sclk_inputs
set_output_delay {*}$sclk_outside -max 4000 $sclk_outputs
set_output_delay {*}$sclk_outside -min 0 $sclk_outputs

# hclk: register slave, interrupt, reset and chain 39
set hclk_inputs [concat [get_ports ahb_* -filter "direction == input"] [get_ports hrst_n] $hclk_scan_in]
set hclk_outputs [concat [get_ports {ahb_* irq} -filter "direction == output"] $hclk_scan_out]
set_input_delay {*}$hclk_outside -max 4000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 4000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# Crossings between sclk and hclk
set request_sync [get_pins -of_objects [get_cells -hierarchical *u_request_sync*sync_stage1*] -filter "lib_pin_name == D"]
set bridge_syncs [get_pins -of_objects [get_cells -hierarchical *u_ahb_bridge*sync_stage1*] -filter "lib_pin_name == D"]
# Flat synthesis names the bridge's held flops after the top-level wires that
# they drive, and not after their own registers.
set held_request [get_cells {bridge_address* bridge_write* bridge_wdata*}]
set held_read_data [get_cells bridge_rdata*]

# The bridge request enters sclk through a two-flop synchronizer. Its wire is
# bounded to 1 ns, one functional sclk period, and not timed against hclk edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# A synchronizer's first stage has no hold requirement on a foreign clock.
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# The acknowledge, the sclk reset state and the interrupt level enter hclk
# through two-flop synchronizers. Their wires are bounded to 1 ns, half a
# functional hclk period, so the latencies stay at two to three hclk cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sclk] -to $bridge_syncs
# A synchronizer's first stage has no hold requirement on a foreign clock.
set_false_path -hold -from [get_clocks sclk] -to $bridge_syncs

# Address, direction and write data are loaded at the hclk edge that raises the
# request and hold until the acknowledge is seen. sclk uses them only after the
# request has passed both synchronizer stages, at least two sclk periods later,
# so a 1 ns bound settles them with a cycle to spare.
set_max_delay 1000 -ignore_clock_latency -from $held_request -to [get_clocks sclk]
# Held data does not change while sclk reads it, so it has no hold requirement.
set_false_path -hold -from $held_request -to [get_clocks sclk]

# Read data is loaded at the sclk edge that raises the acknowledge and holds
# until the next access. hclk loads it after the acknowledge has passed both
# synchronizer stages, at least two hclk periods later, so a 1 ns bound is ample.
set_max_delay 1000 -ignore_clock_latency -from $held_read_data -to [get_clocks hclk]
# Held data does not change while hclk reads it, so it has no hold requirement.
set_false_path -hold -from $held_read_data -to [get_clocks hclk]
