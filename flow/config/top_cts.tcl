# Top clock tree settings

# Tie cells are spread one per load before the tree, no closer than this
# to their load; a bare input port gets this buffer
set tie_separation 1.0
set port_buffer BUFx2_ASAP7_75t_L

# Corners from the clock tree on, each with its kit corner: setup is
# repaired at the slow one, hold at both
set timing_corners {slow SS fast FF}

# Buffers and gates in SLVT, as in the slice; the root drives the trunk from
# the north pin down the central channel. In LVT the sclk registers came at
# 430 to 600 ps at SS (mean 520) before repair, 60 to 140 ps after the
# slices' registers (385 to 458); in SLVT at 400 to 525 (mean 465), on the
# same placement (run r16).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL

# Clock gates sized up before the tree, as in the slice
set clock_gate_cell ICGx3_ASAP7_75t_SL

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
set far_sink_buffer BUFx8_ASAP7_75t_SL

# Slice clock pin, and the buffer that drives it from the tree
set slice_clock_pin sclk
set slice_clock_buffer BUFx12f_ASAP7_75t_SL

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
# paths that cross a slice, when the top's registers came 60 to 140 ps after
# the slices' (run r15). With the trees level, a cap of 10% is left for the
# scan paths between clock groups.
set hold_buffer_percent 10

# Leaf trimming (flow/scripts/clock_trim.tcl): a leaf whose registers come
# more than the window before the median gets one delay buffer for each
# step of the buffer's delay; a later leaf buffer of the ungated tree moves
# to a feed chosen with the wire figures above. Rounds at the tree stage,
# with placement parasitics. A round after the first global routing left
# the repair with nets whose routes were gone (EST-0104), even after a
# second routing (run r17), so it is not made. Three rounds left the leaves
# unsettled in run r18 (58 still padded in the third), and a lane port
# register whose input path failed setup came 44 ps before the register
# that launched it, so the rounds go on to six.
set trim_window 15.0
set trim_buffer BUFx4_ASAP7_75t_SL
set trim_buffer_delay 15.0
set trim_move_distance 60.0
set trim_rounds_cts 6
