#!/usr/bin/env bash
# ============================================================
# flat_session.sh  one flat func SS session with a probe script
# ============================================================

# Usage: flat_session.sh PROBE.tcl LOG [TOP_SPEF] [PORT_SPEF]
# Environment as scripts/flat_timing.sh sets it for func at the slow corner, on the release run's databases.
set -euo pipefail

probe=$1
log=$2
release=${RELEASE_BUILD:-/var/cache/mce-release}

liberty=$(make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/mce_top/config.mk \
              WORK_HOME=/var/cache/flatprobe/orfs print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')
export MCE_LIBERTY="$liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x256.lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
export MCE_DESIGN=mce_top
export MCE_NETLISTS="$release/flow/mce_top/results/6_final.v $release/flow/mce_port/results/6_final.v"
export MCE_SPEF=${3:-$release/flow/mce_top/results/6_final.spef}
export MCE_BLOCK=mce_port
export MCE_BLOCK_SPEF=${4:-$release/flow/mce_port/results/6_final.spef}
export MCE_MODE=func
export MCE_CORNER=slow
export MCE_SDC=constraints/mce_top_func.sdc

/usr/bin/time -v sta -no_init -no_splash -exit -threads 4 "$probe" > "$log" 2>&1
