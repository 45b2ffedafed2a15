# ==============================================================
# mce_port.limits.toml  port partition sign-off limits
# ==============================================================

kind  = "block"
kit   = "asap7"
# The planned size is the requirements' 20,000 cells. Sign-off's size check bounds the synthesized
# count at 1.5 times this setting.
cells = 20000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.0

# ---------------- clocks ----------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name           = "lnk_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.01, 0.3]

# ---------------- layers ----------------

[routing]
top_layer        = "M6"
top_supply_layer = "M7"

# ---------------- outline ----------------

[[goal]]
figure = "die_area_um2"
max    = 8040
