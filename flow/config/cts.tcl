# Clock tree settings

# Repair corners
set timing_corners {slow SS fast FF}

# Clock buffers and gates are SLVT, because an LVT tree took up to 271 ps at
# SS against the slice's 250 ps budget (run r10).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL

# Clock gate size
set clock_gate_cell ICGx3_ASAP7_75t_SL

# The SRAM clock pins (25 fF each) get a buffer beside them, fed from the
# input of the nearest ungated leaf buffer, to keep their load off the leaves.
set macro_clock_buffer BUFx8_ASAP7_75t_SL

# Leaf clusters
set sink_cluster_size 20
set sink_cluster_diameter 30

# Slice insertion budget at SS
set insertion_budget 250

# Post-tree repair
# The hold margin covers the gap between the flow's parasitic estimate and
# extraction, and the hold that the slice loses when timed flat in the top.
set setup_margin 0.0
set hold_margin 12.0
set max_buffer_percent 20
