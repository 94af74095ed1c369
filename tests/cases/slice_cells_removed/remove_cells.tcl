# Derives a slice database without every eighth standard cell, about 12% of the slice's count
set database [odb::dbDatabase_create]
odb::read_db $database $::env(SLICE_DB)
set block [[$database getChip] getBlock]

set cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
    }
}

set removed 0
for {set index 0} {$index < [llength $cells]} {incr index 8} {
    odb::dbInst_destroy [lindex $cells $index]
    incr removed
}
puts "removed $removed of [llength $cells] standard cells"
odb::write_db $database $::env(OUTPUT_DB)
