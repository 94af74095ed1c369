# Top clock tree settings

# Tie cells and port buffers
set tie_separation 1.0
set port_buffer BUFx2_ASAP7_75t_L

# Repair corners
set timing_corners {slow SS fast FF}

# Clock buffers are SLVT as in the slice, because LVT put the top's sclk
# registers 60 to 140 ps behind the slices' (run r16).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL

# Clock gate size
set clock_gate_cell ICGx3_ASAP7_75t_SL

# Leaf and gate clusters
# Gates are grouped by ten within 50 um, because the builder's default of
# four within 195 um spreads their inputs and takes more delay buffers.
set sink_cluster_size 20
set sink_cluster_diameter 30
set gate_cluster_size 10
set gate_cluster_diameter 50

# Far registers
# A register this far from its leaf buffer gets a separate buffer, because
# some gated leaves span the north port row and the spine.
set leaf_reach 40
set far_sink_buffer BUFx8_ASAP7_75t_SL

# Port register window
# A far group whose port registers arrive this much after their mean at SS
# is fed from higher in its tree, to stay inside the 50 ps port skew limit.
set port_far_window 25.0

# Slice clock pin and its driver
set slice_clock_pin sclk
set slice_clock_buffer BUFx12f_ASAP7_75t_SL

# Slice buffer feed cost
set slice_buffer_delay 30.0
set feed_wire_delay 0.3
set feed_distance_weight 0.1

# Insertion delay budgets at SS
set insertion_budget 600
set slice_pin_budget 300
set slice_pin_margin 10

# Post-tree repair
set setup_margin 0.0
set hold_margin 12.0
set max_buffer_percent 20

# Hold buffers are capped. Uncapped, the repair added about 8,250 of them,
# mostly on paths that cross a slice (run r15).
set hold_buffer_percent 10

# Leaf trimming
# Every round runs at the tree stage on placement parasitics, because a
# round after global routing left nets without routes (EST-0104). Three
# rounds left the leaves unsettled (run r18), so we run six.
set trim_window 15.0
set trim_buffer BUFx4_ASAP7_75t_SL
set trim_buffer_delay 15.0
set trim_move_distance 60.0
set trim_rounds_cts 6
