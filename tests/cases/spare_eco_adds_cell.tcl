# A patch that the metal-only ECO stage must refuse: besides a correct splice it adds a
# buffer, so the stage must stop on the cell count.
splice_port cfg_err {inv nand}
odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_1] eco_added_buffer
