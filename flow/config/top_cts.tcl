# Top clock tree settings

# Tie cell distance from its load, and the buffer for a bare input port
set tie_separation 1.0
set port_buffer BUFx2_ASAP7_75t_L

# Corners, setup repaired at the slow one and hold at both
set timing_corners {slow SS fast FF}

# Clock buffers are SLVT, as in the slice. In LVT the sclk registers came at
# 430 to 600 ps at SS (mean 520) before repair, 60 to 140 ps after the
# slices' registers (385 to 458). In SLVT they came at 400 to 525 ps (mean
# 465) on the same placement (run r16).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL

# Clock gates sized up before the tree, as in the slice
set clock_gate_cell ICGx3_ASAP7_75t_SL

# Leaf clusters, as in the slice. The clock gates form the tree builder's
# macro tree, and at its default of 4 gates within 195 um their inputs spread
# over 180 ps. Groups of 10 within 50 um need fewer delay buffers to balance.
set sink_cluster_size 20
set sink_cluster_diameter 30
set gate_cluster_size 10
set gate_cluster_diameter 50

# A register further than this from its leaf buffer gets a buffer of its own.
# Some gated leaves span the north port row and the spine, with clock-pin
# slews up to 226 ps at SS.
set leaf_reach 40
set far_sink_buffer BUFx8_ASAP7_75t_SL

# A far group whose port registers come later than this after the port
# registers' mean at SS is fed from higher in its tree. Signoff holds port
# registers within 50 ps of their mean.
set port_far_window 25.0

# Slice clock pin, and the buffer that drives it from the tree
set slice_clock_pin sclk
set slice_clock_buffer BUFx12f_ASAP7_75t_SL

# Feed choice for a slice's buffer
# Rough delays at SS for the buffer and the wire per um, with a small weight
# on distance to keep the new wire short.
set slice_buffer_delay 30.0
set feed_wire_delay 0.3
set feed_distance_weight 0.1

# Insertion delay budgets at SS
# The slice pins are balanced to the top's registers, but no later than their
# budget less a margin for routing.
set insertion_budget 600
set slice_pin_budget 300
set slice_pin_margin 10

# Repair after the tree
set setup_margin 0.0
set hold_margin 12.0
set max_buffer_percent 20

# Hold buffers are capped. Uncapped, the repair added about 8,250, mostly on
# paths that cross a slice, while the top's registers came 60 to 140 ps after
# the slices' (run r15). With the trees level, 10% is left for the scan paths
# between clock groups.
set hold_buffer_percent 10

# Leaf trimming
# All rounds run at the tree stage on placement parasitics. A round after the
# first global routing left the repair with nets whose routes were gone
# (EST-0104), even after a second routing (run r17). Three rounds left the
# leaves unsettled in run r18, with 58 still padded in the third and a failing
# lane port register 44 ps before its launch register, so we run six.
set trim_window 15.0
set trim_buffer BUFx4_ASAP7_75t_SL
set trim_buffer_delay 15.0
set trim_move_distance 60.0
set trim_rounds_cts 6
