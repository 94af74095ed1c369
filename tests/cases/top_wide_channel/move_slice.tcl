# Derives a top database with one slice moved 2 um east, which widens the channel west of it past 12 um
set database [odb::dbDatabase_create]
odb::read_db $database $::env(TOP_DB)
set block [[$database getChip] getBlock]
set slice [$block findInst u_slice1]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 2 * [$block getDefUnits]}] $y
$slice setPlacementStatus FIRM
odb::write_db $database $::env(OUTPUT_DB)
