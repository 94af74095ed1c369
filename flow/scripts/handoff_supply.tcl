# Top supply pins for hand-off

# The top's database has no supply terminals, because bumps feed its M9
# straps. VDD and VSS get pins on those straps in the session that writes the
# views, and the database on disk stays as it is.
proc add_supply_pins {} {
    set block [ord::get_db_block]
    if {[$block findBTerm $::power_net] ne "NULL"} {
        return
    }
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach net_name [list $::power_net $::ground_net] {
        set net [$block findNet $net_name]
        set term [odb::dbBTerm_create $net $net_name]
        $term setSigType [$net getSigType]
        $term setIoType INOUT
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m9} {
                    set pin [odb::dbBPin_create $term]
                    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $pin setPlacementStatus FIRM
                }
            }
        }
        if {[llength [$term getBPins]] == 0} {
            utl::error FLW 100 "$net_name has no M9 strap for a supply pin"
        }
    }
}
