# Route guides of the last route pass

read_db $::env(TRUNK_GUIDE_DB)
set fh [open $::env(TRUNK_GUIDES) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        puts $fh [list [$net getName] [[$guide getLayer] getName] \
            [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        incr count
    }
}
close $fh
puts "trunk guides: $count from $::env(TRUNK_GUIDE_DB)"
