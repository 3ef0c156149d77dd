# ------------------------------------------------------------------
# top_three_slices.tcl: top with its east slice removed
# ------------------------------------------------------------------

odb::dbInst_destroy [[ord::get_db_block] findInst u_slice3]
