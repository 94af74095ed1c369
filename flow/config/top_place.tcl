# Top placement settings

# Registers and clock gates that take a request port's input with no
# register between are held in the north port row under the port's pin
# while global placement runs. Left to the placer they went to the spine,
# 146 um from their ports across the north slice row. In run r19 req5_valid
# then missed its clock gate's enable check by 86.4 ps at SS, and the data
# wires crossed a channel on M3 at up to 503 ps of slew.
set port_row_inputs {req*}
set port_row_clearance 2.0
set port_row_logic_depth 6

# Each L2 lane's X2 stage (its data and valid registers and its clock gate)
# is held in the spine's lowest rows under its word select's place in a
# first placement, and placement runs again. Left to the placer the X2
# registers went to the channels and the south port row, up to 95 um from
# the word select that feeds them, so the lane's arbitration path crossed
# the south slice row twice: from the port register's ready flop to the
# arbiter and back to X2. In the trial at 599c9b5 (runs/s12_top_rebuild.rst)
# that path missed by 147.4 ps at SS after detailed routing, with 82.1 ps in
# its last wire. Held under the lane's L2 pins instead, the registers were
# up to 120 um from their word selects, which stay near the die's middle
# between the eight X1 heads (trial s13a, runs/s13_spine_x2.rst). Yosys names
# the X2 registers after the port register's inputs.
set spine_hold_lanes 8
set spine_hold_clearance 2.0
set spine_hold_patterns {
    u_crossbar.u_lane_%LANE%.u_port.in_data*_reg
    u_crossbar.u_lane_%LANE%.u_port.in_valid_reg
    u_crossbar.u_lane_%LANE%.u_x2_gate.u_icg
}
