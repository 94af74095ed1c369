# Flat level and blocks

proc require {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc optional {name} {
    if {![info exists ::env($name)]} {
        return ""
    }
    return [string trim $::env($name)]
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc elapsed {} {
    return [format "%.0f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

set start_time [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ../..]]
set corner [require FLAT_CORNER]
set mode [require FLAT_MODE]
set design [require FLAT_DESIGN]
set netlists [require FLAT_NETLISTS]
set parasitics [require FLAT_PARASITICS]
set sdc_files [require FLAT_SDC]
set blocks [optional FLAT_BLOCKS]
require FLOW_HOME
puts "flat $design, corner $corner, mode $mode"

# Kit views
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT, FF"
}
source $root/flow/config/platform.tcl

# The kit's clock gates carry the condition (ENA) + (!ENA * SE) on the
# falling CLK to GCLK arc. With scan_en high OpenSTA then drops the rising
# arc, and the flops behind a gate see only falling edges. We read copies of
# the sequential views without that condition.
set liberty_dir [require FLAT_LIBERTY_DIR]
file mkdir $liberty_dir
foreach lib [concat [kit_libs $corner $place_vts] $macro_libs] {
    if {![file exists $lib]} {
        fail "no Liberty file $lib"
    }
    if {[string match *_SEQ_* [file tail $lib]]} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set pattern {(timing_type : combinational_fall;)\s*\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {[regsub -all $pattern $text {\1} text] == 0} {
            fail "no clock gate arc with a scan_en condition in $lib"
        }
        set lib $liberty_dir/[file tail $lib]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
    }
    read_liberty $lib
}

# Netlists, the blocks' first
foreach netlist $netlists {
    if {![file exists $netlist]} {
        fail "no netlist $netlist"
    }
    read_verilog $netlist
}
if {[catch {link_design -no_black_boxes $design} message]} {
    fail "link of $design: $message"
}
foreach block $blocks {
    if {[get_cells -quiet $block] eq ""} {
        fail "$design has no block instance $block"
    }
}

# Parasitics of the level
set top_parasitics 1
if {[file isdirectory $parasitics]} {
    if {$blocks eq ""} {
        fail "FLAT_PARASITICS is a folder, and FLAT_BLOCKS names no block"
    }
    foreach block $blocks {
        read_spef -reduce -path $block $parasitics/block_inner.spef
    }
    if {[file exists $parasitics/top_inner.spef]} {
        read_spef -reduce $parasitics/top_inner.spef
    } else {
        set top_parasitics 0
    }
    read_spef -reduce $parasitics/boundary.spef
} elseif {[file exists $parasitics]} {
    if {$blocks ne ""} {
        fail "FLAT_BLOCKS names blocks, so FLAT_PARASITICS must be a folder from stitch_spef.py"
    }
    read_spef -reduce $parasitics
} else {
    fail "no parasitics at $parasitics"
}
puts "design and parasitics read ([elapsed])"

# Constraints as after the clock tree. A warning fails the check, as it
# stops a flow stage.
set ::clock_tree_built 1
foreach sdc $sdc_files {
    if {![file exists $sdc]} {
        fail "no SDC file $sdc"
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        fail "SDC $sdc: $message"
    }
    set warnings [regexp -all -inline -line {^Warning[^\n]*} $log]
    if {[llength $warnings] > 0} {
        fail "SDC $sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# The typical-only macro views get their 10% derates here too, because the
# top's SDC has no macros to set them on.
foreach macro $macro_names {
    set cells [get_lib_cells -quiet */$macro]
    if {$cells ne ""} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_check $cells
    }
}
puts "constraints read ([elapsed])"

# Parasitic annotation across the hierarchy
# The level's nets are left out when it has no parasitics yet.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing_block 0
set missing_own 0
set missing_example ""
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr loads
        }
    }
    $edges finish
    if {$loads == 0} {
        continue
    }
    set owner top
    foreach block $blocks {
        if {[string match $block/* $name]} {
            set owner block
        }
    }
    if {$owner eq "block"} {
        incr missing_block
        set missing_example $name
    } else {
        incr missing_own
        if {$top_parasitics} {
            set missing_example $name
        }
    }
}
puts [format "drivers without parasitics: %d in blocks, %d in %s's own logic%s" $missing_block $missing_own \
    $design [expr {$top_parasitics ? "" : " (it has no parasitics of its own)"}]]
set parasitic_problems {}
if {$missing_block > 0 || ($top_parasitics && $missing_own > 0)} {
    lappend parasitic_problems "drivers without parasitics, for example $missing_example"
}
if {!$top_parasitics} {
    lappend parasitic_problems "$design has no parasitics of its own, so its wires count as zero"
}
