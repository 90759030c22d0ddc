#!/bin/bash
# Bench runs outside the sign-off command
#
# Usage: scripts/bench_run.sh TEST...    run the named tests, each must pass
#        scripts/bench_run.sh --misses   run the tests of tests/misses.txt, which fail while the
#                                        miss stands; exits 1 if any of them fails
# A test named ring:RUN is a run of the ring of eight RTL nodes (scripts/ring_runs.py run RUN).

set -u
cd "$(dirname "$0")/.."
out=build/bench_own
mkdir -p "$out"

# build the testbench in Verilator
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "bench_run: building"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --cc --main --exe --build -j "${BUILD_JOBS:-4}" --top-module bingol_urc_tb -o bench \
  -Itb -Irtl rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv tb/cell_models.sv \
  $rtl tb/bingol_urc_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 2; }

# pick the tests
expect=pass
if [ "${1:-}" = "--misses" ]; then
  expect=fail
  tests=$(grep -v '^#' tests/misses.txt | awk 'NF {print $1}')
else
  tests="$*"
fi
if [ -z "$tests" ] && [ $expect = fail ]; then
  echo "bench_run: no known miss listed"
  exit 0
fi
[ -n "$tests" ] || { echo "bench_run: no test named"; exit 2; }

# run each and read its verdict
status=0
for test in $tests; do
  log="$out/${test#ring:}.log"
  case $test in
    ring:*)
      python3 scripts/ring_runs.py run "${test#ring:}" --workers 1 > "$log" 2>&1
      passed="^RING PASS"
      failed="RING ERROR|RING FAIL|incomplete|missing"
      ;;
    *)
      "$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns=0.941 > "$log" 2>&1
      passed="^BENCH PASS"
      failed="Error|BENCH FAIL"
      ;;
  esac
  if grep -q "$passed" "$log"; then
    echo "bench_run: $test passes"
  else
    echo "bench_run: $test FAILS$( [ $expect = fail ] && echo ' (known miss)')"
    grep -m 5 -E "$failed" "$log" | sed 's/^/  /'
    status=1
  fi
done
exit $status
