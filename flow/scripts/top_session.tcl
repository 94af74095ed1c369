# Top session setup

source $::env(FLOW_DIR)/scripts/session.tcl

# Cell and slice views by corner
proc read_top_corner_views {} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $::timing_corners]
    dict for {corner kit_corner} $::timing_corners {
        set slice_lib $::env(SLICE_DIR)/swz_slice_[string tolower $kit_corner].lib
        foreach lib [concat [kit_libs $kit_corner $::place_vts] [list $slice_lib]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Slice clock pins
proc slice_clock_pins {} {
    set pins {}
    foreach inst [get_cells -filter "ref_name == $::slice_master"] {
        lappend pins [get_pins [get_full_name $inst]/$::clock_pin]
    }
    return $pins
}

# Top clock report
proc report_top_clock_tree {stage} {
    report_clock_tree $stage
    set lines {}
    foreach corner [dict keys $::timing_corners] {
        set times {}
        foreach pin [slice_clock_pins] {
            set arrivals [clock_arrivals $pin]
            if {![dict exists $arrivals $corner]} {
                utl::error FLW 80 "no clock arrival at [get_full_name $pin]"
            }
            lappend times [dict get $arrivals $corner]
        }
        set inside [slice_latency $corner]
        lappend lines [format "%-5s insertion delay slice clock pins %d: min %.1f max %.1f ps (budget %s ps at SS)" \
            $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            $::slice_pin_budget]
        lappend lines [format "%-5s insertion delay slice registers, pin plus the view's %.1f to %.1f ps: min %.1f max %.1f ps" \
            $corner {*}$inside [expr {[tcl::mathfunc::min {*}$times] + [lindex $inside 0]}] \
            [expr {[tcl::mathfunc::max {*}$times] + [lindex $inside 1]}]]
    }
    set fh [open $::report_dir/$stage.clock.txt a]
    puts $fh [join $lines "\n"]
    close $fh
    puts [join $lines "\n"]
}

# Slice clock latency
proc slice_latency {corner} {
    set kit_corner [dict get $::timing_corners $corner]
    set fh [open $::env(SLICE_DIR)/swz_slice_[string tolower $kit_corner].lib]
    set text [read $fh]
    close $fh
    set found {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
            {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 81 "the slice view at $kit_corner has no ${kind}_clock_tree_path arc"
        }
        lappend found $value
    }
    return $found
}
