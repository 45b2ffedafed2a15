#!/usr/bin/env bash
# ============================================================
# scan_shift_fault.sh  shift check against planted chain faults
# ============================================================

set -u

cd "$(dirname "$0")/../.."

source=${1:-build/flow/mce_port/results/6_final.v}
root=build/scan_shift/fault

fail() {
  echo "FAIL  $*"
  echo "scan shift fault case: FAIL"
  exit 1
}

rm -rf "$root"
mkdir -p "$root"

# ---------------- clean netlist ----------------

if ! scripts/scan_shift.sh --work "$root/clean" mce_port "$source" > "$root/clean.log" 2>&1; then
  tail -5 "$root/clean.log"
  fail "the unmodified netlist does not pass, see $root/clean.log"
fi
clean_netlist=$source
case "$source" in
  *.odb) clean_netlist=$root/clean/netlist_0.v ;;
esac

# ---------------- planted faults ----------------

python3 tests/cases/scan_shift_fault.py "$clean_netlist" "$root/clean/scan_shift_chains.txt" "$root/faulty.v" \
  || fail "the faults could not be planted"

# The check must fail, name chains 1 and 2, and still pass chains 0 and 3.
if scripts/scan_shift.sh --work "$root/faulty" mce_port "$root/faulty.v" > "$root/faulty.log" 2>&1; then
  fail "the shift check passes a netlist with broken chains, see $root/faulty.log"
fi
grep -E '^(PASS|FAIL) ' "$root/faulty.log"
grep -Eq '^FAIL  chain 1: [0-9]+ of [0-9]+ bits wrong' "$root/faulty.log" \
  || fail "the simulation did not report chain 1"
grep -Eq '^FAIL  chain 2: scan flop .* is on no chain' "$root/faulty.log" \
  || fail "the chain trace did not report the flop left out of chain 2"
grep -Eq '^PASS  chain 0: ' "$root/faulty.log" || fail "chain 0 did not pass"
grep -Eq '^PASS  chain 3: ' "$root/faulty.log" || fail "chain 3 did not pass"
grep -Eq '^scan shift mce_port: FAIL' "$root/faulty.log" || fail "no overall FAIL line"

echo "scan shift check fails on the planted faults"
