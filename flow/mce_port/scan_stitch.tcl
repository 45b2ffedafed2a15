# ============================================================
# scan_stitch.tcl  port partition chains by location
# ============================================================

source flow/lib/setup.tcl

# Link flops lead each chain: their tree is about 250 ps earlier than the core tree, so the lockup latch on the
# link root holds the last link bit for half a cycle where the chain passes to core flops.
mce_scan_stitch -chains $::env(MCE_SCAN_CHAINS) -domains {*lnk* core_clk} -flavour $::mce_flavour \
    -report $::env(REPORTS_DIR)/scan_chains.txt
