# Adds a buffer named as hold repair names them, with nothing on its output, which no class can take.
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold900000
