# ==============================================================
# mce_top.toml  top level sign-off configuration
# ==============================================================

include = ["signoff/mce_top.limits.toml", "signoff/mce_top.power.toml"]
design  = "design.json"
patience = 8

[files]
synth = "build/flow/mce_top/results/1_synth.v"
odb   = "build/flow/mce_top/results/6_final.odb"
gds   = "build/flow/mce_top/results/6_final.gds"

# ---------------- modes ----------------

[[mode]]
name = "func"
sdc  = ["constraints/mce_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mce_top_shift.sdc"]

# ---------------- macros ----------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/sram_models/fakeram7_64x28.sv"]

[[macro]]
name = "mce_port"
lef  = "build/flow/mce_port/abstract/mce_port.lef"
gds  = "build/flow/mce_port/results/6_final.gds"
lib  = { slow = "build/flow/mce_port/abstract/mce_port_slow.lib", typical = "build/flow/mce_port/abstract/mce_port_typical.lib", fast = "build/flow/mce_port/abstract/mce_port_fast.lib" }

# ---------------- scan ----------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ---------------- lockup latches ----------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each top chain passes from cfg flops to core flops through one lockup latch on the cfg root, added by the scan stitch"

# ---------------- crossings ----------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lnk_rst_n_*"]
modes  = ["func"]
reason = "reset pins are asynchronous and each is released through its own domain's synchronizer"

# ---------------- port budgets ----------------

# Shift mode times every functional port against scan_clk at the scan budget.

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 4.0]
output_ns = [0.02, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4
