# ----------------------------------------------------------------------------
# edit.tcl : scan_out[3] moved onto the north edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin   [lindex [[$block findBTerm "scan_out\[3\]"] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0    [$box xMin]
set x1    [$box xMax]
set depth [expr {[$box yMax] - [$box yMin]}]

odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $depth}] $x1 [$die yMax]
