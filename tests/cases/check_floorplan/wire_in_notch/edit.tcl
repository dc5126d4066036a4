# a net routed on M3 from the north-west arm across the notch's corner
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet spare_40_tie_low]
set wire  [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint [expr {80 * $dbu}] [expr {100 * $dbu}]
$encoder addPoint [expr {95 * $dbu}] [expr {100 * $dbu}]
$encoder end
