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

# ---------------- lockup latches ----------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain passes from link flops to core flops through one lockup latch on the link root, added by the scan stitch"

# ---------------- crossings ----------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.core_flush", "u_clock_reset.lnk_rst",
          "u_data_queue.u_read.read_gray", "u_data_queue.u_write.write_gray",
          "u_header_queue.u_read.read_gray", "u_header_queue.u_write.write_gray",
          "u_ingress.u_fifo.u_read.read_gray", "u_ingress.u_fifo.u_read.read_pointer[3]",
          "u_ingress.u_fifo.u_write.full_gray", "u_ingress.u_fifo.u_write.pointer[3]",
          "u_ingress.u_fifo.u_write.write_gray[2]"]
reason = "Gray pointers of the ingress FIFO and both egress queues and the link reset handshake flags, each into a two-stage synchronizer; synthesis shares a pointer's top Gray bit with its binary bit"

[[crossing]]
scheme = "reset"
from   = ["lnk_rst_n"]
modes  = ["func"]
reason = "the link reset pin is asynchronous and is released through the link domain's own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["lnk_rst_n"]
modes  = ["shift"]
reason = "in shift the link reset pin still passes the link domain's own synchronizer, now clocked by scan_clk through the link root multiplexer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.u_core_request_sync.stage"]
modes  = ["func"]
reason = "the top's synchronized core reset enters the link domain through the link side's own request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_fifo.g_entry[*].entry", "u_data_queue.g_entry[*].entry", "u_header_queue.g_entry[*].entry"]
reason = "FIFO and queue words are read only after the write pointer that announces them has passed the reading side's synchronizer"

# ---------------- port budgets ----------------

# The partition's budgets are derived from the top's in the specification's
# partition port budget section; link ports keep the top's 350/350 ps.

[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.02, 0.35]
output_ns = [0.02, 0.35]

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.02, 0.35]
output_ns = [0.02, 0.35]

[[timing.port]]
name      = "ingress_ready"
modes     = ["func"]
input_ns  = [0.02, 0.5]

[[timing.port]]
name      = "ingress_*"
modes     = ["func"]
output_ns = [0.02, 0.5]

[[timing.port]]
name      = "bus_*"
modes     = ["func"]
input_ns  = [0.02, 0.55]

[[timing.port]]
name      = "credit_*"
modes     = ["func"]
output_ns = [0.02, 0.5]

[[timing.port]]
name      = "fence_hold"
modes     = ["func"]
input_ns  = [0.02, 0.55]

[[timing.port]]
name      = "fence_wait"
modes     = ["func"]
input_ns  = [0.02, 0.55]

[[timing.port]]
name      = "fence_reply"
modes     = ["func"]
output_ns = [0.02, 0.55]

[[timing.port]]
name      = "link_reset"
modes     = ["func"]
output_ns = [0.02, 0.55]

[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_ns  = [0.02, 0.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.02, 4.5]
output_ns = [0.02, 4.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 4.0]
output_ns = [0.02, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4
