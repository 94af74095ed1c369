# Moves the clock-to-output delays of one output pin of a Liberty timing view by a number of ps (tclsh)

if {[llength $argv] != 4 || ![string is double -strict [lindex $argv 3]]} {
    puts "usage: edit_arc.tcl VIEW OUTPUT PIN PS"
    exit 1
}
lassign $argv view output pin shift

set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle

# Only the delay tables of the pin's rising_edge arc move, so its slews and
# every other pin stay as written
set in_pin 0
set in_arc 0
set in_delay 0
set edited 0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_pin [expr {$name eq $pin}]
        set in_arc 0
    } elseif {$in_pin && [regexp {timing_type : (\S+);} $line -> type]} {
        set in_arc [expr {$type eq "rising_edge"}]
    } elseif {$in_arc && [regexp {^\s*(cell_rise|cell_fall|\S+_transition)\(} $line -> table]} {
        set in_delay [string match cell_* $table]
    } elseif {$in_arc && $in_delay && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
        set moved [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        set line $head[join $moved ,]$tail
        set in_delay 0
        incr edited
    }
    lappend result $line
}
if {$edited != 2} {
    puts "edit_arc: found $edited delay tables of a rising_edge arc on pin $pin in $view, expected 2"
    exit 1
}

set handle [open $output w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "edit_arc: $pin clock-to-output delays moved by $shift ps in $output"
