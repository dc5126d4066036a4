# ----------------------------------------------------------------------------
# edit.tcl : first cost buffer mirrored, pins facing east
# ----------------------------------------------------------------------------

set inst [[ord::get_db_block] findInst {u_core.g_lane\[0\].u_lane.g_cost\[0\].u_buffer.u_macro}]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setPlacementStatus FIRM
