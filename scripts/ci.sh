#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count its outcome.
step() {
  local name=$1
  shift
  echo "=== ci: $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

flow_threads=${CI_FLOW_THREADS:-8}
signoff_threads=${CI_SIGNOFF_THREADS:-6}

step model make --no-print-directory model-test
step four_state python3 scripts/four_state.py
step gather_latency python3 scripts/gather_latency.py

# Run the function checks beside the flow, on their own cores, and collect them at the end.
mkdir -p build/ci
echo "=== ci: function: started in the background"
function_start=$SECONDS
signoff run signoff/pcd_top.toml -j "$signoff_threads" --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function > build/ci/function.log 2>&1 &
function_pid=$!

step place make --no-print-directory place-ci PCD_THREADS="$flow_threads"
step early make --no-print-directory early PCD_THREADS="$flow_threads"
step floorplan make --no-print-directory check-floorplan PCD_THREADS="$flow_threads"

echo "=== ci: function: waiting"
if wait "$function_pid"; then
  passed=$((passed + 1))
  echo "=== ci: function passed in $((SECONDS - function_start)) s"
else
  failed=$((failed + 1))
  failures+=("function")
  echo "=== ci: function FAILED in $((SECONDS - function_start)) s"
fi
cat build/ci/function.log

for name in "${failures[@]}"; do
  echo "ci: failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
