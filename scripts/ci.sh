#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

flow_threads=${CI_FLOW_THREADS:-8}
signoff_threads=${CI_SIGNOFF_THREADS:-6}

mkdir -p build/ci
: > build/ci/passed
: > build/ci/failed

# Run one named step and record its outcome
step() {
  local name=$1
  shift
  echo "=== ci: $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "$name" >> build/ci/passed
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    echo "$name" >> build/ci/failed
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Start a group of steps in the background, with its output in a log of its own
lanes=()
pids=()
background() {
  local lane=$1
  shift
  echo "=== ci: $lane: started in the background, log in build/ci/$lane.log"
  "$@" > "build/ci/$lane.log" 2>&1 &
  lanes+=("$lane")
  pids+=($!)
}

# Start the function checks first, since they need only the sources
background function step function signoff run signoff/pcd_top.toml -j "$signoff_threads" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Run the model and simulation checks beside the flow
simulation() {
  step model make --no-print-directory model-test
  step four_state python3 scripts/four_state.py
  step gather_latency python3 scripts/gather_latency.py
}
background simulation simulation

# Skip the flow's metric reports, which nothing in CI reads.
# They take about 8 minutes of floorplan and placement, and the placed database is the same without them.
export SKIP_REPORT_METRICS=1

# Place the design and check the global placement
step place make --no-print-directory place-ci PCD_THREADS="$flow_threads"
step detail make --no-print-directory detail-place PCD_THREADS="$flow_threads"

# Judge the placed database while the SLVT swap and its count run.
# One make runs all three, because parallel make calls would race on the input stamps.
step placed make --no-print-directory -k -j 3 --output-sync=target place early check-floorplan \
  PCD_THREADS="$flow_threads"

# Collect the background steps
for index in "${!pids[@]}"; do
  echo "=== ci: ${lanes[index]}: waiting"
  if ! wait "${pids[index]}"; then
    echo "${lanes[index]}" >> build/ci/failed
  fi
  cat "build/ci/${lanes[index]}.log"
done

passed=$(wc -l < build/ci/passed)
failed=$(wc -l < build/ci/failed)
while read -r name; do
  echo "ci: failed step: $name"
done < build/ci/failed
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
