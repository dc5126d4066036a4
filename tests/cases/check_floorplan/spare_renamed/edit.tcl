# one spare under another name
[[ord::get_db_block] findInst spare_41_nand2_1] rename eco_nand2_1
