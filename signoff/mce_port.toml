# ==============================================================
# mce_port.toml  port partition sign-off configuration
# ==============================================================

include = "signoff/mce_port.limits.toml"
design  = "designs/mce_port.json"
patience = 4

[files]
synth = "build/flow/mce_port/results/1_synth.v"
odb   = "build/flow/mce_port/results/6_final.odb"
gds   = "build/flow/mce_port/results/6_final.gds"

# ---------------- modes ----------------

[[mode]]
name = "func"
sdc  = ["constraints/mce_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mce_port_shift.sdc"]

# ---------------- macros ----------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/sram_models/fakeram7_64x28.sv"]

# ---------------- scan ----------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ---------------- crossings ----------------

[[crossing]]
scheme = "reset"
from   = ["lnk_rst_n"]
modes  = ["func"]
reason = "the link reset pin is asynchronous and is released through the link domain's own synchronizer"
