# Scan stitching and enable tree

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/scan.tcl

open_checkpoint 7_dpl.odb
apply_rules

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band [expr {round($stitch_band_height * $dbu)}]

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake order in bands
proc snake {flops band} {
    set rows {}
    foreach inst $flops {
        lassign [location $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order {}
    set west_first 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$west_first} {
            set sorted [lreverse $sorted]
        }
        foreach item $sorted {
            lappend order [lindex $item 1]
        }
        set west_first [expr {!$west_first}]
    }
    return $order
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        utl::error FLW 60 "no scan port $name"
    }
    return [$term getNet]
}

# Chain strips by clock
set clocks {}
foreach {chain clock scan_in scan_out} $scan_chains {
    dict lappend clocks $clock [list $chain $scan_in $scan_out]
}
set chains {}
dict for {clock plan} $clocks {
    set flops {}
    foreach cell [get_cells -filter "ref_name =~ SDF*" [all_registers -clock $clock -edge_triggered]] {
        set inst [sta::sta_to_db_inst $cell]
        lappend flops [list [lindex [location $inst] 0] $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $plan]
    set start 0
    set index 0
    foreach item $plan {
        lassign $item chain scan_in scan_out
        incr index
        set end [expr {round(double([llength $flops]) * $index / $count)}]
        set strip [lmap pair [lrange $flops $start [expr {$end - 1}]] {lindex $pair 1}]
        set start $end

        # Down the west half, up the east
        set middle [expr {([lindex [location [lindex $strip 0]] 0] + [lindex [location [lindex $strip end]] 0]) / 2}]
        set west {}
        set east {}
        foreach inst $strip {
            if {[lindex [location $inst] 0] <= $middle} {
                lappend west $inst
            } else {
                lappend east $inst
            }
        }
        set order [concat [snake $west $band] [lreverse [snake $east $band]]]
        dict set chains $chain [list $clock $scan_in $scan_out $order]
    }
}

# Chain stitching
# The scan flops have QN only, so every flop inverts the shifted data.
set ties {}
dict for {chain item} $chains {
    lassign $item clock scan_in scan_out order
    set net [port_net $scan_in]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set driver [[port_net $scan_out] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 61 "$scan_out is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} {
        lappend ties $old
    }
}

# Unloaded tie cells
foreach net [lsort -unique $ties] {
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Scan enable tree
# The port is a constant in both modes' constraints, so its case is lifted
# while the tree is built.
set enable_port [get_ports $scan_enable_port]
set pin_box [[$block findBTerm $scan_enable_port] getBBox]
set pin_location [list [expr {[$pin_box xCenter] / double($dbu)}] \
    [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]]
unset_case_analysis $enable_port
insert_buffer -buffer_cell $scan_enable_buffer -net $scan_enable_port \
    -location $pin_location -buffer_name scan_enable_port_buffer -net_name scan_enable_root
estimate_parasitics -placement
repair_design -max_utilization 80
set_case_analysis 0 $enable_port

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/8_check_placement.txt
global_connect
check_supply_pins
check_constraints $report_dir/8_check_setup.txt

# Chain report
set fh [open $report_dir/8_scan_chains.txt w]
dict for {chain item} $chains {
    lassign $item clock scan_in scan_out order
    puts $fh "chain $chain clock $clock from $scan_in to $scan_out, [llength $order] flops, inverting at each flop"
}
dict for {chain item} $chains {
    lassign $item clock scan_in scan_out order
    puts $fh ""
    puts $fh "chain $chain"
    set position 0
    foreach inst $order {
        puts $fh "  $position [$inst getName]"
        incr position
    }
}
close $fh

report_placement 8_scan_stitch
save_checkpoint 8_scan_stitch
