# Removes the tie-low cell that the ECO leaves unloaded, which the check of unchanged cells must refuse.
odb::dbInst_destroy [[ord::get_db_block] findInst _124290_]
