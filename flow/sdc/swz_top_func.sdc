# swz_top functional mode, sclk at 1.0 GHz and hclk at 500 MHz (ps, fF)

# Clocks
create_clock -name sclk -period 1000 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test pins
# scan_mode low puts both reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the functional data input of every scan flop and lets the
# clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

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

# sclk: request lanes, north edge
set_input_delay {*}$sclk_outside -max 550 [get_ports req* -filter "direction == input"]
set_input_delay {*}$sclk_outside -min 0 [get_ports req* -filter "direction == input"]
set_output_delay {*}$sclk_outside -max 550 [get_ports req* -filter "direction == output"]
set_output_delay {*}$sclk_outside -min 0 [get_ports req* -filter "direction == output"]

# sclk: L2 lanes, south edge
set_input_delay {*}$sclk_outside -max 400 [get_ports l2* -filter "direction == input"]
set_input_delay {*}$sclk_outside -min 0 [get_ports l2* -filter "direction == input"]
set_output_delay {*}$sclk_outside -max 400 [get_ports l2* -filter "direction == output"]
set_output_delay {*}$sclk_outside -min 0 [get_ports l2* -filter "direction == output"]

# sclk: page-table master, south edge
set_input_delay {*}$sclk_outside -max 400 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$sclk_outside -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$sclk_outside -max 400 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$sclk_outside -min 0 [get_ports axi_* -filter "direction == output"]

# sclk: scan chains, west edge
# The scan data pins carry nothing while scan_en is low. They take the south
# ports' 400 ps so that a chip which shares them with other signals can still
# time them.
set_input_delay {*}$sclk_outside -max 400 $sclk_scan_in
set_input_delay {*}$sclk_outside -min 0 $sclk_scan_in
set_output_delay {*}$sclk_outside -max 400 $sclk_scan_out
set_output_delay {*}$sclk_outside -min 0 $sclk_scan_out

# hclk: register slave and interrupt, west edge
set_input_delay {*}$hclk_outside -max 900 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$hclk_outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$hclk_outside -max 900 [get_ports {ahb_* irq} -filter "direction == output"]
set_output_delay {*}$hclk_outside -min 0 [get_ports {ahb_* irq} -filter "direction == output"]

# hclk: scan chain, west edge
set_input_delay {*}$hclk_outside -max 900 $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max 900 $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_out

# Asynchronous resets, west edge
# Each reset pin reaches only the first stage of its own synchronizer. The input
# delay gives the path a start, and the bounds below replace its timing.
set_input_delay 0 -clock sclk [get_ports srst_n]
set_input_delay 0 -clock hclk [get_ports hrst_n]
# The reset pins are asynchronous to their clocks. Their wire to the synchronizer
# is bounded to 1 ns, so that it adds at most one cycle to the reset latency that
# the minimum reset lengths count.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {srst_n hrst_n}]
# A synchronizer has no hold requirement on an asynchronous input.
set_false_path -hold -from [get_ports {srst_n hrst_n}]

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
