# ============================================================
# grt_repair.tcl  slew and load repair after global routing
# ============================================================

# Detours around congested gcells leave long nets that the placement's estimate did not see (at the top, an
# OR3x1 drove 110 fF with a 1.75 ns slew). Slew, load and wire length are repaired on the global route's
# parasitics, and the changed nets are routed again. Setup repair is left out: at the top it ran over an hour.
# The repeaters land along the detours, over SRAMs and partitions too, so the legalizer gets the level's own
# displacement limit (at the top, 67 of 1,176 did not fit within the stock limit, DPL-0036), from a copy of its
# own name, since the global route step clears DETAIL_PLACEMENT_ARGS.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement {*}$::env(MCE_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
