# Level on block views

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
set corner [require VIEW_CORNER]
set mode [require VIEW_MODE]
set design [require VIEW_DESIGN]
set netlist [require VIEW_NETLIST]
set late_views [require VIEW_BLOCK_LATE]
set early_views [require VIEW_BLOCK_EARLY]
set parasitics [require VIEW_PARASITICS]
set sdc_files [require VIEW_SDC]
set blocks [require VIEW_BLOCKS]
require FLOW_HOME
puts "$design on block views, corner $corner, mode $mode"

# Kit views
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT, FF"
}
source $root/flow/config/platform.tcl

# The sequential views lose the scan_en condition of the clock gate arc, as in
# the flat session (flat_design.tcl), so both sessions read the same cells.
set liberty_dir [require VIEW_LIBERTY_DIR]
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

# Block views
# Each block is read as a pair, the late view for setup and the early one
# for hold. One view alone left hold at SS up to 64.5 ps optimistic against
# flat timing (run r23).
foreach {side views} [list max $late_views min $early_views] {
    foreach view $views {
        if {![file exists $view]} {
            fail "no block view $view"
        }
        read_liberty -$side $view
    }
}

# Level netlist and parasitics
if {![file exists $netlist]} {
    fail "no netlist $netlist"
}
read_verilog $netlist
if {[catch {link_design -no_black_boxes $design} message]} {
    fail "link of $design: $message"
}
foreach block $blocks {
    set cell [get_cells -quiet $block]
    if {$cell eq ""} {
        fail "$design has no block instance $block"
    }
    if {[get_lib_cells -quiet */[get_property $cell ref_name]] eq ""} {
        fail "block instance $block has no Liberty view"
    }
}
if {![file isfile $parasitics]} {
    fail "no parasitics at $parasitics"
}
read_spef $parasitics
puts "design and parasitics read ([elapsed])"

# Constraints as read after the clock tree is built. A warning fails the
# session, as in the flat one.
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
puts "constraints read ([elapsed])"

# Parasitic annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing 0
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
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr missing
            set missing_example $name
            break
        }
    }
    $edges finish
}
puts "drivers without parasitics: $missing"
set parasitic_problems {}
if {$missing > 0} {
    lappend parasitic_problems "drivers without parasitics, for example $missing_example"
}
