# ----------------------------------------------------------------------------
# edit.tcl : one of lane 1's macros mirrored, pins facing east
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match {g_lane\\\[1\\\].u_lane.g_cost*} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}
