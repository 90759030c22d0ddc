#!/bin/bash
# Four-state reset check in Icarus

set -eu
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"
platform="$FLOW_HOME/platforms/asap7/verilog"

# compile the RTL with the macro and clock-gate models
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "xcheck: compiling"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv \
  "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  $rtl tb/xcheck_tb.sv

# run after a proper reset, then once without one, which must fail
echo "xcheck: run from power-up with resets"
vvp -n "$out/xcheck.vvp" | tee "$out/run.log" | grep XCHECK
grep -q "^XCHECK PASS" "$out/run.log"
echo "xcheck: run without a reset, which must fail"
vvp -n "$out/xcheck.vvp" +no_reset | tee "$out/bad.log" | grep XCHECK | tail -3
if grep -q "^XCHECK PASS" "$out/bad.log"; then
  echo "xcheck: the check passed a design left in power-up"
  exit 1
fi
echo "xcheck: passed, and failed as expected without a reset"
