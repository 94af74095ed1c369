# Top hold ECO by threshold swaps on the routed database (stage 12_hold)
#
# Stage 12_trunk_layers routes trunk nets again, which moves clock arrivals
# by a few ps: on run r34's top, hold at FF read -7.6 ps on two L2 data
# registers' scan inputs, where r33 read +8.4 ps. The cells on a missing
# path's data side (its launch register and buffers) go from LVT or SLVT to
# RVT, the slower flavour with the same layout, so that no cell moves and no
# wire changes, and the GDS needs only the new masters. A swap stays only if
# the path's hold slack rises and no setup path through the cell falls below
# setup_floor at SS. The sessions read the parasitics as top_sta.tcl does, and
# on r34's top they read the same FF hold as it (-7.6 ps). On r34 the one
# swap that the first miss allows leaves it at +0.1 ps with +3.8 ps of setup
# through the register at SS: both met, with little margin.
#
# Reads HOLD_INPUT with HOLD_SPEF at FF and SS in one mode (SDC_FILE, named
# HOLD_MODE), swaps, and writes HOLD_OUTPUT (and HOLD_DEF if set), appending
# to HOLD_SWAPS and HOLD_REPORT. Stage 12_sta then judges every corner and
# mode one at a time.

source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
source $flow_dir/scripts/shift_clock_gates.tcl

set hold_target 5.0
set setup_floor 2.0

set ::clock_tree_built 1
read_top_corner_views
read_db $::env(HOLD_INPUT)
proc read_hold_spef {} {
    foreach corner [dict keys $::timing_corners] {
        read_spef -corner $corner $::env(HOLD_SPEF)
    }
}
read_hold_spef
read_constraints
time_gated_registers_in_shift
read_hold_spef
set block [ord::get_db_block]
set db [ord::get_db]

# Slacks of a report_checks -format end, in ps (the SDC's unit), as a list
# of endpoint and slack
proc end_slacks {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format end
    set text [sta::redirect_string_end]
    set ends {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
            lappend ends $pin $slack
        } elseif {[regexp {^(\S+) \((input|output)\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin kind slack]} {
            lappend ends $pin $slack
        }
    }
    return $ends
}

# Worst hold slack at FF of an endpoint
proc hold_slack {pin} {
    set ends [end_slacks -to [get_pins $pin] -path_delay min -scenes fast]
    if {[llength $ends] == 0} {
        utl::error FLW 140 "no hold path to $pin"
    }
    return [lindex $ends 1]
}

# Worst setup slack at SS through any output pin of an instance
proc instance_setup_slack {inst} {
    set worst 1e9
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
        if {$pin eq ""} {
            continue
        }
        foreach {end slack} [end_slacks -through $pin -path_delay max -scenes slow] {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc slower_master {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
        return "NULL"
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
}

set lines {}
set swaps {}
set ends [end_slacks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_target]
puts "hold ECO ($::env(HOLD_MODE)): [expr {[llength $ends] / 2}] endpoints under +$hold_target ps at FF"
foreach {end_pin before} $ends {
    # Data-side cells: the chain of buffers back from the endpoint and the
    # cell that drives it, launch first
    set slash [string last / $end_pin]
    set inst_name [string range $end_pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $end_pin [expr {$slash + 1}] end]]}]
    set cells {}
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength $cells] < 20} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set cells [linsert $cells 0 [$cell getName]]
        set master [[$cell getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set iterm [$cell findITerm A]
    }
    set changed {}
    puts "  $end_pin: data-side cells $cells"
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set old [$inst getMaster]
        set new [slower_master $old]
        if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
            continue
        }
        set slack_before [hold_slack $end_pin]
        set sta_cell [get_cells -quiet $name]
        if {[llength $sta_cell] != 1} {
            utl::error FLW 141 "no single timing cell for $name"
        }
        replace_cell $sta_cell [$new getName]
        set slack_after [hold_slack $end_pin]
        set setup [instance_setup_slack $inst]
        puts "  $end_pin: $name [$old getName] -> [$new getName]: hold $slack_before -> $slack_after ps, setup at SS through it $setup ps"
        if {$slack_after <= $slack_before || $setup < $setup_floor} {
            replace_cell $sta_cell [$old getName]
            continue
        }
        lappend changed "$name [$old getName] [$new getName]"
        lappend swaps "$name [$old getName] [$new getName]"
        if {$slack_after >= $hold_target} {
            break
        }
    }
    set after [hold_slack $end_pin]
    lappend lines [format "%s: hold %.1f ps -> %.1f ps at FF, %d cells swapped" $end_pin $before $after [llength $changed]]
}
puts [join $lines "\n"]
set fh [open $::env(HOLD_SWAPS) a]
foreach swap $swaps {
    puts $fh $swap
}
close $fh
set fh [open $::env(HOLD_REPORT) a]
puts $fh [join $lines "\n"]
puts $fh "$::env(HOLD_MODE): [llength $swaps] cells swapped to RVT"
close $fh
write_db $::env(HOLD_OUTPUT)
if {[info exists ::env(HOLD_DEF)]} {
    write_def $::env(HOLD_DEF)
}
