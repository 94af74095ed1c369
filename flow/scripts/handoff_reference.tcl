# Boundary figures of one level's final database, for the read-back

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/scripts/handoff_figures.tcl

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_CONSTRAINTS)
set readback $::env(READBACK_DIR)
file mkdir $readback

source $platform_dir/liberty_suppressions.tcl
set libs [concat [kit_libs SS $place_vts] $macro_libs]
if {$design eq "swz_top"} {
    lappend libs $::env(SLICE_DIR)/swz_slice_${mode}_ss.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The hand-off SDC as written, or its port part for the timing view
set sdc $views/${design}_$mode.sdc
if {$constraints eq "boundary"} {
    set sdc $readback/${design}_${mode}_boundary.sdc
    write_boundary_constraints $views/${design}_$mode.sdc $sdc
}
checked {} read_sdc $sdc
checked {} read_spef $views/${design}_ss.spef

write_figures [dict merge [boundary_figures] [annotation_figures]] \
    $readback/${design}_${mode}_${constraints}_reference.txt
