#!/usr/bin/env bash
# Build and sign off the levels and their ECOs side by side: make signoff
#
# Each level runs in the background at its own pinned thread count (flow/flow.mk: pcd_top 7,
# pcd_top_x32 8, together the machine's 15 cores), with its output in build/signoff-run/LEVEL.log: the
# base layout, then its sign-off beside ECO 1 on that layout, then the ECO's sign-off. Detailed routing
# takes 25 to 28 GB of the machine's 48 GB and a level's sign-off 8 to 20 GB, so the route stage and the
# sign-offs hold one lock (flow/flow.mk, PCD_ROUTE_LOCK) and never overlap. The machine's memory in use
# is sampled every 20 s into build/signoff-run/memory.csv.
# A level that fails does not stop the other; the script fails if either does.

set -u
cd "$(dirname "$0")/.."

levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(pcd_top pcd_top_x32)
out=build/signoff-run
mkdir -p "$out"
command -v flock >/dev/null || { echo "signoff: ERROR: flock (util-linux) is missing"; exit 1; }

# Memory in use (total less available), in MiB, every 20 s
(
  echo "utc,used_mib"
  while true; do
    echo "$(date -u +%H:%M:%S),$(free -m | awk '/^Mem:/ {print $2 - $7}')"
    sleep 20
  done
) > "$out/memory.csv" &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

# One level: the base layout, then its sign-off beside ECO 1 on it, then the ECO's sign-off
# The ECO's synthesis needs only the patched copy, so it runs beside the base flow.
level_job() {
  local level=$1
  local status=0
  make --no-print-directory eco1-synth PCD_LEVEL="$level" > "$out/$level-eco1-synth.log" 2>&1 &
  local synth=$!
  make --no-print-directory finish PCD_LEVEL="$level" || status=1
  wait $synth || { echo "signoff: $level: the ECO's synthesis failed"; tail -20 "$out/$level-eco1-synth.log"; status=1; }
  [ $status -eq 0 ] || return 1
  echo "signoff: $level: base layout done at $(date -u +%H:%M:%S)"
  make --no-print-directory eco1 PCD_LEVEL="$level" > "$out/$level-eco1.log" 2>&1 &
  local eco=$!
  make --no-print-directory signoff-level PCD_LEVEL="$level" || status=1
  local eco_status=0
  wait $eco || eco_status=1
  cat "$out/$level-eco1.log"
  # An ECO layout that failed is not built again for its sign-off: the level fails here.
  if [ $eco_status -ne 0 ]; then
    echo "signoff: $level: ECO 1 failed at $(date -u +%H:%M:%S), log in $out/$level-eco1.log"
    return 1
  fi
  echo "signoff: $level: ECO 1 layout done at $(date -u +%H:%M:%S)"
  make --no-print-directory signoff-eco1 PCD_LEVEL="$level" || status=1
  return $status
}

start=$SECONDS

# The patched copy is shared by the levels, so it is made once before they start.
make --no-print-directory eco1-source > "$out/eco1-source.log" 2>&1 || { cat "$out/eco1-source.log"; exit 1; }

pids=()
for level in "${levels[@]}"; do
  echo "=== signoff: $level started at $(date -u +%H:%M:%S), log in $out/$level.log"
  level_job "$level" > "$out/$level.log" 2>&1 &
  pids+=($!)
done

failed=()
for index in "${!levels[@]}"; do
  level=${levels[index]}
  if wait "${pids[index]}"; then
    echo "=== signoff: $level ended at $(date -u +%H:%M:%S)"
  else
    echo "=== signoff: $level FAILED at $(date -u +%H:%M:%S)"
    failed+=("$level")
  fi
  grep -E "^SIGNOFF |checks: $level( eco1)?: |^signoff: $level: .*failed" "$out/$level.log" || tail -20 "$out/$level.log"
done

kill $sampler 2>/dev/null
peak=$(awk -F, 'NR > 1 && $2 > peak {peak = $2} END {print peak + 0}' "$out/memory.csv")
echo "signoff: every level and ECO in $(( (SECONDS - start) / 60 )) min, peak memory in use $peak MiB"
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
echo "signoff: no level failed"
