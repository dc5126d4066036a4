# ----------------------------------------------------------------------------
# edit.tcl : third downward buffer one site west, off the grid
# ----------------------------------------------------------------------------

set inst [[ord::get_db_block] findInst {u_core.g_lane\[0\].u_lane.g_down\[2\].u_buffer.u_macro}]
set site [expr {round(0.054 * [[ord::get_db_block] getDbUnitsPerMicron])}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - $site}] $y
$inst setPlacementStatus FIRM
