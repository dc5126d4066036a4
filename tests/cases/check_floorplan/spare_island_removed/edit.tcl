# island 27 taken out, cells and nets
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_27_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {[string match spare_27_* [$net getName]]} { odb::dbNet_destroy $net }
}
