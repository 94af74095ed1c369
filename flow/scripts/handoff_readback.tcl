# Read-back of one level's hand-off views by OpenSTA at SS, on a wrapper that
# instantiates the level: either its netlist with the slice's view, its SPEF
# and its SDC, or its own timing view. The boundary figures must match the run
# on the database.

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set readback $::env(READBACK_DIR)
set tolerance $::env(HANDOFF_TOLERANCE)
source $flow_dir/config/platform.tcl
source $flow_dir/scripts/handoff_figures.tcl

# Wrapper with the level's ports, from the netlist's declarations
set fh [open $views/$design.v]
set declarations {}
set names {}
while {[gets $fh line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction ${range}$name;"
        lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $fh
if {[llength $names] == 0} {
    error "$views/$design.v declares no ports of $design"
}
set wrapper $readback/${design}_${mode}_${view}_wrapper.v
set fh [open $wrapper w]
puts $fh "module ${design}_wrapper ([join $names {, }]);"
puts $fh [join $declarations "\n"]
puts $fh "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $fh "endmodule"
close $fh

suppress_msg 1212
foreach lib [concat [kit_libs SS $place_vts] $macro_libs] {
    checked {} read_liberty $lib
}

if {$view eq "netlist"} {
    if {$design eq "swz_top"} {
        checked {} read_liberty $::env(SLICE_DIR)/swz_slice_${mode}_ss.lib
    }
    checked {} read_verilog $views/$design.v
    checked {} read_verilog $wrapper
    checked {} link_design ${design}_wrapper

    # The SDC is read in the block's own scope. It names its design, which
    # OpenSTA does not accept below the top and says so.
    current_instance u_block
    checked {{Warning 347: .*current_design for other than top cell}} read_sdc $views/${design}_$mode.sdc
    current_instance
    checked {} read_spef -path u_block $views/${design}_ss.spef
    set reference $readback/${design}_${mode}_full_reference.txt
} else {
    checked {} read_liberty $views/${design}_${mode}_ss.lib
    checked {} read_verilog $wrapper
    checked {} link_design ${design}_wrapper
    checked {} read_sdc $readback/${design}_${mode}_boundary.sdc
    set reference $readback/${design}_${mode}_boundary_reference.txt
}

set failures [compare_figures $reference [boundary_figures] $tolerance \
    $readback/${design}_${mode}_$view.txt]
if {$failures > 0} {
    error "$failures boundary figures of the $view views of $design ($mode) differ from the database's"
}
