# ============================================================
# evict_want.sby  proof of the open line's eviction request flop (tests/formal/evict_want.sv)
# ============================================================

[tasks]
proof
plant

[options]
mode prove
depth 4

[engines]
smtbmc

[script]
proof: read_slang --top evict_want_harness mce_pkg.sv mce_bank_open_line.sv evict_want.sv
plant: read_slang --top evict_want_harness -D PLANT mce_pkg.sv mce_bank_open_line.sv evict_want.sv
prep -top evict_want_harness

[files]
../../rtl/common/mce_pkg.sv
../../rtl/top/mce_bank_open_line.sv
evict_want.sv
