# Slice clock tree and repair

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/cts.tcl

read_corner_views
read_db $build_dir/8_scan_stitch.odb
read_constraints
apply_rules

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM clock pins leave the clock net while the tree is built, so that the
# builder makes no macro tree for them.
set clock_port [get_full_name [get_property [get_clocks sclk] sources]]
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "SRAM clock pins off the tree: [llength $macro_clock_pins]"

# Clock gate sizing
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
}

# Clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter \
    -apply_ndr none -repair_clock_nets

# SRAM clock buffers
proc ungated_leaves {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr flops
        } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend leaves {*}[ungated_leaves [[$inst findITerm Y] getNet]]
        }
    }
    if {$flops > 0} {
        lappend leaves $net
    }
    return $leaves
}

# Buffer beside each SRAM
set leaves [ungated_leaves $clock_net]
set macros {}
foreach iterm $macro_clock_pins {
    dict lappend macros [$iterm getInst] $iterm
}
dict for {macro pins} $macros {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net $leaves {
        set driver [[$net getFirstOutput] getInst]
        set box [$driver getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set name [$macro getName]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: buffer on %s, beside %s" [$macro getName] [$feed getName] [$best getName]]
}

# Trunk rule on non-leaf clock nets
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && ([string match SDF* [$master getName]] || [$master isBlock])} {
            set leaf 1
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule [$block findNonDefaultRule $clock_rule]
    }
}

detailed_placement

# Constraints again on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 9_cts_before_repair

# Timing repair
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $max_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/9_check_placement.txt
check_macros
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_tree 9_cts
save_checkpoint 9_cts
