# Top placement settings

# Request port row
# Registers and clock gates fed straight from a request port are held under
# its pin in the north port row during global placement. Left free they went
# to the spine, and req5_valid missed its clock gate's enable check by
# 86.4 ps at SS (run r19).
set port_row_inputs {req*}
set port_row_clearance 2.0
set port_row_logic_depth 6

# X2 stages
# Each L2 lane's X2 registers and clock gate are held in the spine's lowest
# rows under its word select, and placement runs again. Left free they went
# up to 95 um away and the lane's arbitration path crossed the south slice
# row twice, missing by 147.4 ps at SS (run s12). Yosys names the X2
# registers after the port register's inputs.
set spine_hold_lanes 8
set spine_hold_clearance 2.0
set spine_hold_patterns {
    u_crossbar.u_lane_%LANE%.u_port.in_data*_reg
    u_crossbar.u_lane_%LANE%.u_port.in_valid_reg
    u_crossbar.u_lane_%LANE%.u_x2_gate.u_icg
}
