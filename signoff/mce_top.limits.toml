# ==============================================================
# mce_top.limits.toml  top level sign-off limits
# ==============================================================

kind  = "block"
kit   = "asap7"

# The planned size is 80,000 cells of the top's own, set by the first synthesis. Sign-off's size check
# bounds the synthesized count at 1.5 times this setting.
cells = 80000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.0

# ---------------- clocks ----------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name           = "lnk_clk_*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.01, 0.3]

# ---------------- port links ----------------

[[timing.port]]
name      = "rx*"
modes     = ["func"]
input_ns  = [0.02, 0.35]
output_ns = [0.02, 0.35]

[[timing.port]]
name      = "tx*"
modes     = ["func"]
input_ns  = [0.02, 0.35]
output_ns = [0.02, 0.35]

# ---------------- fence interface ----------------

[[timing.port]]
name      = "fence_*"
modes     = ["func"]
input_ns  = [0.02, 0.65]
output_ns = [0.02, 0.65]

# ---------------- AXI4-Lite ----------------

[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [0.02, 0.5]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.02, 1.0]
output_ns = [0.02, 1.0]

# ---------------- scan ----------------

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.02, 4.0]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.02, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.02, 4.0]

# ---------------- SRAM power ----------------

[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram7_64x28  = 1.5

# ---------------- layers ----------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------- throughput ----------------

[[goal]]
figure = "bench_rx_beat_rate_pct"
min    = 100

[[goal]]
figure = "bench_bank_beat_rate_pct"
min    = 200

# ---------------- outline ----------------

[[goal]]
figure = "die_area_um2"
max    = 104700
