# Top clock tree settings

# Corners from the clock tree on, each with its kit corner: setup is
# repaired at the slow one, hold at both
set timing_corners {slow SS fast FF}

# Buffers in the flops' Vt; the root drives the trunk from the north pin
# down the central channel
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Clock gates sized up before the tree, as in the slice
set clock_gate_cell ICGx3_ASAP7_75t_L

# Leaf clusters, as in the slice. The clock gates form the tree builder's
# macro tree; at its default of 4 gates within 195 um their inputs spread
# over 180 ps, and 10 within 50 um needs fewer delay buffers to balance.
set sink_cluster_size 20
set sink_cluster_diameter 30
set gate_cluster_size 10
set gate_cluster_diameter 50

# A register further than this from its leaf buffer gets a buffer of its
# own group: some gated leaves span the north port row and the spine, with
# clock-pin slews up to 226 ps at SS
set leaf_reach 40
set far_sink_buffer BUFx8_ASAP7_75t_L

# Slice clock pin, and the buffer that drives it from the tree
set slice_clock_pin sclk
set slice_clock_buffer BUFx12f_ASAP7_75t_L

# Choice of the tree net that feeds a slice's buffer: a first estimate of
# the buffer's delay and of the wire per um at SS, with a small weight on
# distance to keep the new wire short
set slice_buffer_delay 30.0
set feed_wire_delay 0.3
set feed_distance_weight 0.1

# Insertion delay budgets at SS: the top's registers and the slices' clock
# pins (report_clock_tree prints insertion_budget beside the registers). The
# pins are balanced to the top's registers, but no later than the budget
# less a margin for routing.
set insertion_budget 600
set slice_pin_budget 300
set slice_pin_margin 10

# Repair after the tree, with the slice's hold margin
set setup_margin 0.0
set hold_margin 12.0
set max_buffer_percent 20

# Hold buffers are capped: the uncapped repair added about 8,250, most on
# paths that cross a slice, and they overflowed the channels at global route
set hold_buffer_percent 5
