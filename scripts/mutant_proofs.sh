#!/bin/bash
# Mutant equivalence proofs

set -u
cd "$(dirname "$0")/.."
repo=$PWD
tests=tests/equiv
out=build/equiv
swap=" "

say() {
  echo "mutant proofs: $*"
}

# Read the cases whose proof takes the wrong input
while [ $# -gt 0 ]; do
  case $1 in
    --swap)
      case ${2:-} in
        2|15) ;;
        *) echo "usage: $0 [--swap 2|15]..."; exit 2 ;;
      esac
      swap="$swap$2 "
      shift 2
      ;;
    *)
      echo "usage: $0 [--swap 2|15]..."
      exit 2
      ;;
  esac
done

# Run one step of a run with its output in the run's folder
step() {
  local run=$1 name=$2 log=$3
  shift 3
  say "$run: $name"
  if ! "$@" > "$log" 2>&1; then
    say "$run: $name failed, log in $log"
    tail -5 "$log"
    return 1
  fi
}

# Run a command in a run folder
in_dir() {
  (cd "$1" && shift && "$@")
}

# Set up a run folder from the test inputs
setup() {
  local dir=$1 case_dir=$2
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$tests/$case_dir"/* "$tests/icg_box.v" "$dir"
  ln -s "$repo/rtl" "$dir/rtl"
}

# Write the mutant 2 copy of replay_seq
# The wrong mutant also inverts ls_final, an output that a replay reaches.
mutant_2_copy() {
  local dir=$1 input=$2
  local edits=("module replay_seq" "module replay_seq_mutant"
    "replay_take <= take;" $'replay_take <= take;\nkind <= replay_kind;'
    "kind <= replay_kind;" "")
  if [ "$input" = wrong ]; then
    edits+=("ls_final <= (kind == REPLAY_FINAL);" "ls_final <= (kind != REPLAY_FINAL);")
  fi
  python3 "$tests/edit_lines.py" rtl/replay_seq.sv "$dir/replay_seq_mutant.sv" "${edits[@]}"
}

# Write the mutant 15 watch model
# The wrong model flags a read after a write as well, which every packet does.
mutant_15_model() {
  local dir=$1 input=$2
  if [ "$input" = wrong ]; then
    python3 "$tests/edit_lines.py" "$tests/mutant_15/watch_ram.v" "$dir/watch_ram.v" \
      "if (hit) stale <= !we_in;" "if (hit) stale <= 1'b1;"
  else
    echo "watch model as in $tests/mutant_15"
  fi
}

# Run one proof and print its verdict
# A run passes if the verdict matches the expected one: proved for the real
# input, not proved for the wrong one. A run that stops before the induction
# never passes, so a broken setup cannot pose as a sanity case that failed.
prove() {
  local number=$1 kind=$2 input=$3 expect=$4
  local run="mutant $number $kind" dir=$out/mutant_$number/$kind begin=$SECONDS
  setup "$dir" "mutant_$number"

  if [ "$number" = 2 ]; then
    step "$run" "writing the $input mutant copy of replay_seq" "$dir/mutant.log" mutant_2_copy "$dir" "$input" || return 1
  else
    step "$run" "writing the $input watch model of the packet buffer" "$dir/mutant.log" mutant_15_model "$dir" "$input" || return 1
  fi

  step "$run" "reading the design" "$dir/prep.out" in_dir "$dir" yosys -q -l prep.log -s prep.ys || return 1

  step "$run" "moving gated flops onto enables" "$dir/gate.log" python3 "$tests/gate_to_enable.py" "$dir/gated.il" "$dir/enable.il" || return 1
  say "$run: $(tail -1 "$dir/gate.log")"

  if [ -f "$dir/flat.ys" ]; then
    step "$run" "mapping memories" "$dir/flat.out" in_dir "$dir" yosys -q -l flat.log -s flat.ys || return 1
  fi

  say "$run: induction"
  local status=0
  in_dir "$dir" yosys -l induct.log -s induct.ys > /dev/null 2>&1 || status=$?
  local length
  length=$(grep -o "Trying induction with length [0-9]*" "$dir/induct.log" | tail -1 | grep -o "[0-9]*$")

  local verdict=error
  if [ "$status" -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$dir/induct.log"; then
    verdict=proved
  elif grep -q "Called with -verify and proof did fail!" "$dir/induct.log" \
    && ! grep -q "Induction step proven: SUCCESS!" "$dir/induct.log"; then
    verdict="not proved"
  fi
  say "$run: $verdict at induction length ${length:-none} in $((SECONDS - begin)) s, log in $dir/induct.log"
  if [ "$verdict" != "$expect" ]; then
    say "$run: FAILED, expected $expect"
    return 1
  fi
}

# Pick the input of each proof
input_of() {
  case $swap in
    *" $1 "*) echo wrong ;;
    *) echo real ;;
  esac
}

mkdir -p "$out"
say "$(yosys -V | head -1)"
begin=$SECONDS
failed=0

# Prove every mutant and run every sanity case
for number in 2 15; do
  prove "$number" proof "$(input_of "$number")" proved || failed=1
  prove "$number" sanity wrong "not proved" || failed=1
done

say "finished in $((SECONDS - begin)) s"
if [ "$failed" -eq 0 ]; then
  echo "MUTANT PROOFS PASS"
else
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
