#!/usr/bin/env bash
# Project's own checks on the final layout and the RTL

set -u
cd "$(dirname "$0")/.."

results=${PCD_RESULTS:-build/flow/results/asap7/pcd_top/base}
out=${PCD_CHECKS:-build/checks}
mkdir -p "$out"

passed=0
failed=0
failures=()

# Run one check, keep its log, and count its outcome from the exit status
check() {
  local name=$1
  shift
  echo "=== checks: $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== checks: $name passed in $((SECONDS - start)) s: $(tail -1 "$out/$name.log")"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== checks: $name FAILED in $((SECONDS - start)) s"
    tail -20 "$out/$name.log"
  fi
}

check scan_shift python3 scripts/scan_shift.py --netlist "$results/6_final.v"
check rtl_lockstep python3 scripts/rtl_lockstep.py --netlist "$results/6_final.v"
check four_state python3 scripts/four_state.py
check gather_latency python3 scripts/gather_latency.py
check slvt python3 scripts/count_slvt.py "$results/6_final.odb"
check floorplan python3 scripts/check_floorplan.py --odb "$results/6_final.odb" \
  --floorplan-odb "$results/2_1_floorplan.odb" --config flow/config.mk \
  --outline build/flow/floorplan/floorplan.mk --chains 16 --eco-swaps build/flow/eco/eco_swaps.txt

for name in "${failures[@]}"; do
  echo "checks: failed: $name"
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
