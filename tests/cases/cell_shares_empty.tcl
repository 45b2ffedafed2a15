# ==============================================================
# cell_shares_empty.tcl  level database with every cell removed
# ==============================================================

# Reads MCE_ODB and writes MCE_FAULTY.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(MCE_ODB)
set block [[$db getChip] getBlock]

foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
}

odb::write_db $db $::env(MCE_FAULTY)
