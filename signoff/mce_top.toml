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

# ---------------- AXI4-Lite bits ----------------

# The specification's register map (interface, section 4.1): registers are 32 bits wide, address bits [1:0] are
# ignored, and bits not listed read as 0 and are not written. The writable fields sit in [15:0], so byte lanes 2
# and 3 are never written; responses are OKAY (00) or SLVERR (10); ID's fixed value and the map leave read data
# bits 25, 28, 29 and 31 at 0 in every register.
[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wstrb[2]", "cfg_wstrb[3]",
          "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
          "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "address bits [1:0] are ignored and no writable field lies above bit 15 (interface, register map)"

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]", "cfg_rdata[25]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "responses are OKAY (00) or SLVERR (10), and no register has a 1 in read data bits 25, 28, 29 or 31 (interface, register map)"

# ---------------- crossings ----------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.u_core_sync.stage"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and is released through the top's core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.u_core_sync.stage"]
modes  = ["shift"]
reason = "in shift the core reset pin still passes the top's core reset synchronizer, now clocked by scan_clk through the root multiplexer"

[[crossing]]
scheme = "other"
from   = ["lnk_rst_n_*"]
to     = ["u_port_*.lnk_rst_n"]
reason = "each link reset pin goes straight to its partition's lnk_rst_n pin, where the partition's own link reset synchronizer releases it; the partition's sign-off run checks that synchronizer under its reset entry for lnk_rst_n"

[[crossing]]
scheme = "other"
from   = ["u_clock_reset.port_rst_n"]
to     = ["u_port_*.core_rst_n"]
modes  = ["func"]
reason = "the per-partition core reset flop drives each partition's core_rst_n pin, which the partition registers on core_clk and passes to the link side only through its link request synchronizer; the partition's sign-off run checks that synchronizer under its reset entry for core_rst_n"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_port_*.scan_in"]
modes  = ["func"]
reason = "in functional mode scan_en is held at 0, so no flop takes its SI input and the partitions' chain heads never sample scan_in; the equivalence check at scan_en 0 compares the netlist with the RTL, whose scan_in ports read nothing"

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
