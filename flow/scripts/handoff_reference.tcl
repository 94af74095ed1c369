# Reference figures for the read-back

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/scripts/handoff_figures.tcl
source $flow_dir/scripts/shift_clock_gates.tcl

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_CONSTRAINTS)
set readback $::env(READBACK_DIR)
file mkdir $readback

# The top times its slices on their SS pair, the late view for setup and the
# early one for hold. On the late view alone, shift hold to the top's scan
# outputs read 14.6 ps optimistic (run r23).
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs SS $place_vts] $macro_libs] {
    read_liberty $lib
}
if {$design eq "swz_top"} {
    read_liberty -max $::env(SLICE_DIR)/swz_slice_${mode}_ss_late.lib
    read_liberty -min $::env(SLICE_DIR)/swz_slice_${mode}_ss_early.lib
}
read_db $::env(HANDOFF_DB)

# Hand-off or boundary SDC
set sdc $views/${design}_$mode.sdc
if {$constraints eq "boundary"} {
    set sdc $readback/${design}_${mode}_boundary.sdc
    write_boundary_constraints $views/${design}_$mode.sdc $sdc
}
checked {} read_sdc $sdc
time_gated_registers_in_shift
checked {} read_spef $views/${design}_ss.spef

write_figures [dict merge [boundary_figures] [annotation_figures]] \
    $readback/${design}_${mode}_${constraints}_reference.txt
