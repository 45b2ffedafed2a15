#!/usr/bin/env bash
# ============================================================
# scan_shift.sh  gate-level shift through every scan chain
# ============================================================

set -u

cd "$(dirname "$0")/.."

work=""
if [ "${1:-}" = "--work" ]; then
  work=${2:-}
  shift 2
fi
level=${1:-}
netlist=${2:-}
block_netlist=${3:-}
threads=${SCAN_SHIFT_THREADS:-4}
seed=${SCAN_SHIFT_SEED:-1}

fail() {
  echo "FAIL  $*"
  echo "scan shift ${level:-?}: FAIL"
  exit 1
}

# ---------------- level settings ----------------

case "$level" in
  mce_port)
    chains=4
    clock=core_clk
    level_args=(--quiet-clock lnk_clk)
    [ -n "$netlist" ] || fail "usage: scripts/scan_shift.sh [--work DIR] mce_port PORT_NETLIST"
    netlists=("$netlist")
    extra_sources=()
    ;;
  mce_top)
    chains=40
    clock=scan_clk
    level_args=(--quiet-clock core_clk --quiet-clock 'lnk_clk_*' --block mce_port --block-chains 4)
    [ -n "$netlist" ] && [ -n "$block_netlist" ] || \
      fail "usage: scripts/scan_shift.sh [--work DIR] mce_top TOP_NETLIST PORT_NETLIST"
    netlists=("$block_netlist" "$netlist")
    extra_sources=(rtl/sram_models/fakeram7_64x256.sv rtl/sram_models/fakeram7_64x28.sv)
    ;;
  *)
    fail "usage: scripts/scan_shift.sh [--work DIR] mce_port|mce_top NETLIST [PORT_NETLIST]"
    ;;
esac
work=${work:-build/scan_shift/$level}

for tool in python3 yosys verilator make g++; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
for file in "${netlists[@]}" "${extra_sources[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

rm -rf "$work"
mkdir -p "$work"
started=$SECONDS

# ---------------- netlists ----------------

# A placed or routed database is written out as a netlist first, so that unfinished levels can be checked.
for position in "${!netlists[@]}"; do
  database=${netlists[$position]}
  case "$database" in
    *.odb)
      command -v openroad > /dev/null || fail "tool openroad not found"
      written="$work/netlist_$position.v"
      if ! SCAN_SHIFT_DB=$database SCAN_SHIFT_NETLIST=$written \
           openroad -exit -no_init -threads "$threads" scripts/scan_shift_netlist.tcl > "$work/netlist_$position.log" 2>&1 \
           || [ ! -s "$written" ]; then
        fail "openroad could not write a netlist of $database, see $work/netlist_$position.log"
      fi
      netlists[$position]=$written
      ;;
  esac
done
netlist=${netlists[-1]}
if [ "$level" = mce_top ]; then
  level_args+=(--block-netlist "${netlists[0]}")
fi

# ---------------- cell models ----------------

# Functional models come from the typical Liberty views of every threshold flavour. read_liberty leaves out the
# clock gates, whose function is a state table, so the chain trace writes those models itself.
library=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_commands=""
for flavour in LVT RVT SLVT; do
  for file in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
              OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
              SIMPLE_${flavour}_TT_nldm_211120.lib.gz; do
    [ -s "$library/asap7sc7p5t_$file" ] || fail "Liberty file $library/asap7sc7p5t_$file is missing"
    liberty_commands+="read_liberty -ignore_miss_func -ignore_miss_dir $library/asap7sc7p5t_$file; "
  done
done
if ! TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "${liberty_commands}write_verilog -noattr $work/scan_shift_cells.v" \
     > /dev/null 2>&1; then
  fail "yosys could not write the cell models, see $work/cells.log"
fi

# ---------------- chain trace ----------------

models=("$work/scan_shift_cells.v" "${extra_sources[@]}")
model_args=()
for file in "${models[@]}"; do
  model_args+=(--models "$file")
done
python3 scripts/scan_shift_chains.py --netlist "$netlist" --top "$level" --chains "$chains" --clock "$clock" \
  "${level_args[@]}" "${model_args[@]}" --out "$work" > "$work/chains.log" 2>&1
trace_status=$?
grep -E '^(INFO|FAIL) ' "$work/chains.log"
if [ $trace_status -ne 0 ] && [ $trace_status -ne 1 ]; then
  fail "the chain trace stopped, see $work/chains.log"
fi
for file in scan_shift_setup.svh scan_shift_dut.svh scan_shift_gates.v; do
  [ -e "$work/$file" ] || fail "the chain trace wrote no $file"
done

# ---------------- bench build ----------------

build_started=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MULTIDRIVEN -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --x-initial unique --x-assign unique \
       --top-module scan_shift_tb -j "$threads" --Mdir "$work/obj" -o scan_shift_tb -I"$work" \
       "${models[@]}" "$work/scan_shift_gates.v" "${netlists[@]}" scripts/scan_shift_tb.sv \
       > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log"
  fail "the bench did not build, see $work/build.log"
fi
echo "INFO  bench built in $((SECONDS - build_started)) s"

# ---------------- shift ----------------

run_started=$SECONDS
"$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/shift.log" 2>&1
run_status=$?
echo "INFO  shift simulated in $((SECONDS - run_started)) s"
grep -E '^(PASS|FAIL) ' "$work/shift.log"

# ---------------- verdict ----------------

status=0
[ $trace_status -eq 0 ] || status=1
if [ $run_status -ne 0 ]; then
  echo "FAIL  the simulation ended with status $run_status, see $work/shift.log"
  status=1
fi
if ! grep -Eq "^DONE  $chains chains, [0-9]+ shift cycles, [0-9]+ failing$" "$work/shift.log"; then
  echo "FAIL  the simulation printed no summary for $chains chains, see $work/shift.log"
  status=1
elif ! grep -Eq "^DONE  $chains chains, [0-9]+ shift cycles, 0 failing$" "$work/shift.log"; then
  status=1
fi
for ((chain = 0; chain < chains; chain++)); do
  results=$(grep -Ec "^PASS  chain $chain: " "$work/shift.log")
  if [ "$results" -ne 1 ]; then
    grep -Eq "^FAIL  chain $chain: " "$work/shift.log" || echo "FAIL  chain $chain: no result in $work/shift.log"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "scan shift $level: FAIL ($((SECONDS - started)) s)"
  exit 1
fi
echo "scan shift $level: PASS, $chains chains ($((SECONDS - started)) s)"
