# ----------------------------------------------------------------------------
# edit.tcl : spare island 12 taken out, cells and nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_12_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {[string match spare_12_* [$net getName]]} { odb::dbNet_destroy $net }
}
