# ============================================================
# fastroute.tcl  global route capacity adjustments per layer
# ============================================================

# The stock 0.25 on every layer left M2 and M3 with most of the wire and M6 nearly empty, and the detailed
# router then spent each iteration on M2 and M3 end-of-line and spacing markers. Less capacity on the lower
# layers moves long wires up. The ORFS floorplan stage sets the stock figures, so they are set again here.
foreach {layers adjustment} $::env(MCE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
