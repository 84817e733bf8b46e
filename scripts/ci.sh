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

threads=${CI_THREADS:-8}

step model make --no-print-directory model-test
step function signoff run signoff/pcd_top.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step place make --no-print-directory place-ci PCD_THREADS="$threads"
step early make --no-print-directory early PCD_THREADS="$threads"
step floorplan make --no-print-directory check-floorplan

for name in "${failures[@]}"; do
  echo "ci: failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
