# Copies a Liberty timing view without the timing arcs of one pin (tclsh)

if {[llength $argv] != 3} {
    puts "usage: remove_arcs.tcl VIEW OUTPUT PIN"
    exit 1
}
lassign $argv view output pin

set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle

# Each timing group of the pin is dropped up to its closing brace, so the
# pin keeps its direction and capacitance
set in_pin 0
set depth 0
set removed 0
set result {}
foreach line $lines {
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_pin [expr {$name eq $pin}]
    } elseif {$in_pin && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        incr removed
        continue
    }
    lappend result $line
}
if {$removed != 1} {
    puts "remove_arcs: found $removed timing groups on pin $pin in $view, expected 1"
    exit 1
}

set handle [open $output w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "remove_arcs: $pin has no timing arc in $output"
