# Slice timing ECO

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/cts.tcl
source $flow_dir/config/route.tcl
source $flow_dir/config/eco.tcl
source $flow_dir/scripts/eco_slew.tcl

set ::clock_tree_built 1
read_corner_views
read_db $build_dir/11_drt.odb
apply_rules
set_routing_layers -signal $signal_bottom_layer-[lindex $routing_layers 1] \
    -clock [join $clock_layers -]

set block [ord::get_db_block]

# Parasitics come from a separate session, because extraction drops the
# router's patches from the database that it reads. The SDC is read between
# two reads of them, so that the port budgets take their reference register
# on the routed clock tree, as signoff does.
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $build_dir/12_eco_before.spef
}
read_constraints
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $build_dir/12_eco_before.spef
}
report_clock_tree 12_eco_before

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Timing and slew repair
# Setup is repaired by sizing and threshold swaps only, as in the top's ECO.
# A buffer needs a tree from the global routes, and on run r30's slice that
# tree missed two of a net's three loads (RSZ-0074), after a fresh global
# route as well as from the routed database's guides.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent $max_buffer_percent \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -max_buffer_percent $max_buffer_percent

size_slew_drivers $eco_slew_margin

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "ECO: [llength $changed] new or resized cells"

# Nets to route again
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/12_drc.rpt \
    -droute_end_iter $detail_route_iterations -verbose 1

# Violation count
set violations 0
if {[file exists $report_dir/12_drc.rpt]} {
    set fh [open $report_dir/12_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $fh]]
    close $fh
}

# Filler cells
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $report_dir/12_check_placement.txt
save_checkpoint final

# Routed timing
write_verilog $build_dir/final.v
foreach {cut ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $build_dir/final.spef
}
report_clock_tree 12_eco
set fh [open $report_dir/12_eco.txt w]
puts $fh "ECO: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
puts $fh "detailed routing violations: $violations"
close $fh

if {$violations > 0} {
    utl::error FLW 72 "$violations detailed routing violations after the ECO, see $report_dir/12_drc.rpt"
}
