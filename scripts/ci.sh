#!/bin/bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step "lock, design and bench" signoff run signoff/bingol_urc.toml --only lock,design,bench --out build/signoff_ci_bench
step "mutants and coverage" signoff run signoff/bingol_urc.toml --only mutants,coverage --out build/signoff_ci_mutants
step "four-state reset check" make --no-print-directory xcheck
step "flow through placement" make --no-print-directory place
step "early sign-off on the placed database" make --no-print-directory early
step "floorplan and scan check" make --no-print-directory check-floorplan
step "floorplan check on a broken input" make --no-print-directory check-floorplan-bad
placed=build/flow/results/asap7/bingol_urc/base/3_place.odb
step "scan shift through every chain of the placed design" make --no-print-directory scan-flush ODB=$placed
step "scan shift on a broken chain" make --no-print-directory scan-flush-bad ODB=$PWD/$placed

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
