#!/usr/bin/env bash
# ============================================================
# run_depths.sh  sustained workload at ingress FIFO depths 6 and 10
# ============================================================

set -u

cd "$(dirname "$0")/.."

root=build/tb_depth
threads=${TB_THREADS:-3}
status=0

for depth in 6 10; do
  work=$root/depth_$depth
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"

  # edit the parameter default, and fail if the edit matched nothing
  sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+PORT_FIFO_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" "$work/rtl/port/mce_port.sv"
  if ! grep -Eq "PORT_FIFO_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$work/rtl/port/mce_port.sv"; then
    echo "FAIL depth $depth: no PORT_FIFO_DEPTH default found in rtl/port/mce_port.sv"
    status=1
    continue
  fi

  sources=("$work/rtl/common/mce_pkg.sv")
  for file in "$work"/rtl/common/*.sv "$work"/rtl/sram_models/*.sv "$work"/rtl/port/*.sv "$work"/rtl/top/*.sv; do
    [ "$file" = "$work/rtl/common/mce_pkg.sv" ] || sources+=("$file")
  done

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --x-initial unique --x-assign unique \
         --top-module mce_tb -j "$threads" --Mdir "$work/obj" -o mce_tb -I"$work/rtl/common" \
         "${sources[@]}" tb/ICGx2_ASAP7_75t_R.sv tb/mce_ref_model.sv tb/mce_tb.sv > "$work/build.log" 2>&1; then
    echo "FAIL depth $depth: the bench did not build, see $work/build.log"
    status=1
    continue
  fi

  "$work/obj/mce_tb" +verilator+seed+1 +test=workload +period_ns=1.0 > "$work/run.log" 2>&1
  rate=$(sed -n -E 's/^FIGURE rx_beat_rate_pct ([0-9.]+).*/\1/p' "$work/run.log" | tail -1)
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$' "$work/run.log" | tail -1)

  if [ -z "$rate" ]; then
    echo "FAIL depth $depth: no rx_beat_rate_pct figure, see $work/run.log"
    status=1
  elif [ "$rate" != "100" ]; then
    echo "FAIL depth $depth: rx_beat_rate_pct $rate"
    status=1
  else
    echo "PASS depth $depth: rx_beat_rate_pct $rate"
  fi
  if [ "$last" != "BENCH PASS" ]; then
    echo "note depth $depth: the workload run ended with: $last"
  fi
done

exit $status
