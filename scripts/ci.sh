#!/bin/bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."
logs=build/ci_logs
rm -rf "$logs"
mkdir -p "$logs"
start=$SECONDS

# Cores: placement takes 8 threads, the bench and the mutants 3 each and the
# four-state check 1, which keeps the four side by side within 15. The
# steps after placement take its 8 when it ends.
CHECK_JOBS=3
PLACED=build/flow/results/asap7/bingol_urc/base/3_place.odb

say() {
  flock "$logs/.print" echo "$@"
}

# Run one step with its output in its own log, and print the log and the
# verdict as one block when it ends, so that parallel steps do not mix.
step() {
  local id=$1 name=$2
  shift 2
  local log=$logs/$id.log begin=$SECONDS status=0
  echo "$name" > "$logs/$id.name"
  say "=== $name started: $*"
  "$@" > "$log" 2>&1 || status=$?
  echo "$status" > "$logs/$id.status"
  {
    flock 9
    cat "$log"
    if [ "$status" -eq 0 ]; then
      echo "=== $name passed in $((SECONDS - begin)) s"
    else
      echo "=== $name FAILED (exit $status) in $((SECONDS - begin)) s, log in $log"
    fi
  } 9> "$logs/.print"
}

# Record a step that cannot run as failed
not_run() {
  local id=$1 name=$2 reason=$3
  echo "$name" > "$logs/$id.name"
  echo "$reason" > "$logs/$id.log"
  echo 1 > "$logs/$id.status"
  say "=== $name FAILED: not run, $reason"
}

# The steps after placement read its database, so they wait for it, run in
# order, and fail unrun when it failed, rather than judge an older one.
after_placement() {
  step place "flow through placement" make --no-print-directory place
  local names=(
    "early sign-off on the placed database"
    "floorplan and scan check"
    "floorplan check on a broken input"
    "scan shift through every chain of the placed design"
    "scan shift on a broken chain"
  )
  if [ "$(cat "$logs/place.status")" -ne 0 ]; then
    for index in "${!names[@]}"; do
      not_run "placed_$index" "${names[$index]}" "the flow through placement failed"
    done
    return
  fi
  step placed_0 "${names[0]}" make --no-print-directory early EARLY_JOBS=8
  step placed_1 "${names[1]}" make --no-print-directory check-floorplan
  step placed_2 "${names[2]}" make --no-print-directory check-floorplan-bad
  step placed_3 "${names[3]}" make --no-print-directory scan-flush ODB=$PLACED
  step placed_4 "${names[4]}" make --no-print-directory scan-flush-bad ODB=$PWD/$PLACED
}

# start the independent steps side by side
trap 'kill $(jobs -p) 2>/dev/null; exit 130' INT TERM
step bench "lock, design and bench" \
  signoff run signoff/bingol_urc.toml --only lock,design,bench -j $CHECK_JOBS --out build/signoff_ci_bench &
step mutants "mutants and coverage" \
  signoff run signoff/bingol_urc.toml --only mutants,coverage -j $CHECK_JOBS --out build/signoff_ci_mutants &
{
  step xcheck "four-state reset check" make --no-print-directory xcheck
  step proofs "mutant equivalence proofs" make --no-print-directory mutant-proofs
  step proofs_bad "mutant equivalence proofs on wrong mutants" make --no-print-directory mutant-proofs-bad
} &
after_placement &

# report the running steps every five minutes until all have ended
while [ -n "$(jobs -rp)" ]; do
  sleep 10
  if [ $(((SECONDS - start) % 300)) -lt 10 ]; then
    running=()
    for file in "$logs"/*.name; do
      [ -f "${file%.name}.status" ] || running+=("$(cat "$file")")
    done
    [ ${#running[@]} -eq 0 ] || say "=== $((SECONDS - start)) s, running: $(IFS=,; echo "${running[*]}" | sed 's/,/, /g')"
  fi
done
wait

# count in a fixed order
passed=0
failed=0
failures=()
for id in bench mutants xcheck proofs proofs_bad place placed_0 placed_1 placed_2 placed_3 placed_4; do
  name=$(cat "$logs/$id.name" 2>/dev/null || echo "$id")
  if [ "$(cat "$logs/$id.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
