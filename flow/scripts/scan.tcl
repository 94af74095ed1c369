# Scan flop swap

source $::env(FLOW_DIR)/scripts/session.tcl
source $flow_dir/config/scan.tcl

read_timing_views SS
read_db $build_dir/4_rules.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable_port] getNet]

# Scan flop swap
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(.*)$} $master_name -> cell vt]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept [$inst getName]
        continue
    }
    # swapMaster needs equal pin counts, so the twin is a new instance under
    # the same name on the same nets.
    set twin [$db findMaster [dict get $scan_swaps $cell]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    # Until the chains are stitched, each scan input takes its flop's output
    # to keep every input driven and timed.
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    if {$status ne "NONE"} {
        $inst setLocation {*}$location
        $inst setOrient $orient
        $inst setPlacementStatus $status
    }
    incr swapped
}

# Supply pins of the new flops
global_connect
check_supply_pins

# Flops left without a twin
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
        utl::error FLW 51 "flop [$inst getName] has no scan twin"
    }
}

# Chain plan report
read_constraints
set fh [open $report_dir/5_scan.txt w]
puts $fh "scan flops: $swapped, synchronizer stages left out: [llength $kept]"
foreach name [lsort $kept] {
    puts $fh "  $name"
}
set clocks {}
foreach {chain clock scan_in scan_out} $scan_chains {
    dict lappend clocks $clock $chain
}
dict for {clock chains} $clocks {
    set flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" \
        [all_registers -clock $clock -edge_triggered]]]
    set length [expr {int(ceil($flops / double([llength $chains])))}]
    puts $fh "clock $clock: $flops flops over [llength $chains] chains, at most $length each"
}
close $fh

save_checkpoint 5_scan
