# ----------------------------------------------------------------------------
# edit.tcl : die widened by one macro grid step on the east
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set step  [expr {round(0.432 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]]
