# Clock arrivals at SS of the registers behind far buffers, on a routed top
# Usage: in the top's stage environment, openroad -no_init -exit far_arrivals.tcl
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/final.odb
read_constraints
read_spef $build_dir/$design.spef
sta::worst_slack_cmd max
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![string match *far* [$net getName]]} continue
  set driver ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [[$it getInst] getName] } }
  foreach it [$net getITerms] {
    if {[$it isInputSignal] && [[$it getMTerm] getName] eq "CLK"} {
      set pin [get_pins "[[$it getInst] getName]/CLK"]
      set a [clock_arrivals $pin]
      if {[dict exists $a slow]} { puts [format "%7.1f %s %s %s" [dict get $a slow] [$net getName] $driver [[$it getInst] getName]] }
    }
  }
}
