# ----------------------------------------------------------------------------
# edit.tcl : one spare cell under another name
# ----------------------------------------------------------------------------

[[ord::get_db_block] findInst spare_17_nand2_1] rename eco_nand2_1
