# ============================================================
# scan_stitch.tcl  top level chains by location
# ============================================================

source flow/lib/setup.tcl

# Chains 0 to 7 are the top's own; the partitions' chains are wired to scan_in[39:8] in the RTL. The cfg tree
# is the earlier one, so its flops lead each chain and a lockup latch on the cfg root passes to the core flops.
mce_scan_stitch -chains $::env(MCE_SCAN_CHAINS) -domains {*cfg* *core*} -flavour $::mce_flavour \
    -report $::env(REPORTS_DIR)/scan_chains.txt
