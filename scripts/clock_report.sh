#!/usr/bin/env bash
# ============================================================
# clock_report.sh  clock report of the routed partition or top
# ============================================================

set -uo pipefail

level=${1:-}
if [[ $level != mce_port && $level != mce_top ]]; then
    echo "usage: scripts/clock_report.sh mce_port|mce_top" >&2
    exit 2
fi

flow_home=${FLOW_HOME:-/opt/orfs/flow}
port_results=${PORT_RESULTS:-build/flow/mce_port/results}
top_results=${TOP_RESULTS:-build/flow/mce_top/results}
port_netlist=${PORT_NETLIST:-$port_results/6_final.v}
port_spef=${PORT_SPEF:-$port_results/6_final.spef}
top_netlist=${TOP_NETLIST:-$top_results/6_final.v}
top_spef=${TOP_SPEF:-$top_results/6_final.spef}
out=${CLOCK_REPORT_DIR:-build/timing_scripts/clock}
mkdir -p "$out"

# ---------------- slow corner Liberty ----------------

liberty=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG=flow/$level/config.mk \
              WORK_HOME="$out/orfs" print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')
if [[ -z $liberty ]]; then
    echo "FAIL  the platform's slow corner Liberty list could not be read"
    exit 1
fi
sram_liberty="$flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"

# ---------------- level ----------------

export MCE_DESIGN=$level
export MCE_CLOCK_TABLE=$out/${level}_latency.tsv
if [[ $level == mce_port ]]; then
    export MCE_LIBERTY=$liberty
    export MCE_NETLISTS=$port_netlist
    export MCE_SPEF=$port_spef
    export MCE_SDC=constraints/mce_port_func.sdc
else
    export MCE_LIBERTY="$liberty $sram_liberty"
    export MCE_NETLISTS="$top_netlist $port_netlist"
    export MCE_SPEF=$top_spef
    export MCE_BLOCK=mce_port
    export MCE_BLOCK_SPEF=$port_spef
    export MCE_SDC=constraints/mce_top_func.sdc
fi

sta -no_init -no_splash -exit -threads 1 scripts/clock_report.tcl 2>&1 | tee "$out/$level.log"
exit "${PIPESTATUS[0]}"
