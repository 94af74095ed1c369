# Slew repair by sizing

# The driver of a pin near its limit is sized up in its family, or swapped
# to SLVT where the family has no stronger cell (OAI21 stops at x1). We do
# not buffer, because a new net has no parasitics here (EST-0027).
proc size_slew_drivers {margin} {
    utl::teeStringBegin
    report_check_types -max_slew -max_count 200 -digits 4
    set slew_report [utl::teeStringEnd]
    set upsized {}
    foreach line [split $slew_report "\n"] {
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
            continue
        }
        if {$slew < (1.0 - $margin / 100.0) * $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        if {[dict exists $upsized [get_full_name $inst]]} {
            continue
        }
        set master [get_property $inst ref_name]
        if {![regexp {^(\w+?)x(\d+)(p\d+)?(f?)_(ASAP7_75t_\w+)$} $master -> base drive fraction fast suffix]} {
            continue
        }
        set strength [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
        set best ""
        foreach cell [get_lib_cells */${base}x*_$suffix] {
            set name [get_name $cell]
            set barred 0
            foreach pattern $::dont_use_cells {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && [regexp {^\w+?x(\d+)(p\d+)?f?_} $name -> other other_fraction]} {
                set other_strength [expr {$other + ($other_fraction eq "" ? 0 : 0.5)}]
                if {$other_strength > $strength && ($best eq "" || $other_strength < [lindex $best 1])} {
                    set best [list $name $other_strength]
                }
            }
        }
        set faster ${base}x$drive$fraction${fast}_ASAP7_75t_SL
        if {$best eq "" && $suffix ne "ASAP7_75t_SL" && [get_lib_cells -quiet */$faster] ne ""} {
            set best [list $faster $strength]
        }
        if {$best ne ""} {
            replace_cell [get_full_name $inst] [lindex $best 0]
            dict set upsized [get_full_name $inst] [lindex $best 0]
        }
    }
    puts "ECO: [dict size $upsized] drivers sized up for slew"
    return [dict size $upsized]
}
