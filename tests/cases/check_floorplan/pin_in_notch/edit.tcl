# ----------------------------------------------------------------------------
# edit.tcl : scan_out[3] moved onto the notch's east edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin   [lindex [[$block findBTerm "scan_out\[3\]"] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set y     [expr {[$die yMax] * 3 / 4}]

odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $depth}] $y [$die xMax] [expr {$y + $width}]
