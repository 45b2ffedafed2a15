# ============================================================
# sram_cell_delay_only.sdc  SRAM derates on delays alone
# ============================================================

# Planted case for scripts/sram_checks.sh: the SRAMs' delays are derated but not their input checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
