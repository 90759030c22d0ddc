#!/bin/bash
# Equivalence of a module against a git revision
#
# usage: scripts/equiv_rev.sh REV MODULE [RTL_FILE]
# Proves the working tree's MODULE sequentially equivalent to the one at REV
# (yosys equiv_make, equiv_simple, equiv_induct), with registers matched by
# name. The 256x128 bank is replaced by a small registered stub on both sides,
# and $check cells are dropped, since equiv_simple has no model for either.
set -euo pipefail

rev=$1
module=$2
file=${3:-rtl/$module.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# write both versions under their own names
git show "$rev:$file" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.sv"
sed "s/^module $module\b/module ${module}_gate/" "$file" > "$work/gate.sv"
cat > "$work/stub.sv" <<'STUB'
module sram_256x128 (input logic clk, input logic rst, input logic req, input logic we,
  input logic [7:0] addr, input logic [127:0] wdata, output logic [127:0] rdata);
  always_ff @(posedge clk) rdata <= req ? (wdata ^ {120'd0, addr}) : rdata;
endmodule
STUB

# elaborate each side alone
for side in gold gate; do
  echo "equiv: elaborating $side"
  yosys -q -p "read_slang rtl/bingol_pkg.sv $work/stub.sv $work/$side.sv --top ${module}_$side;
    proc; flatten; opt_clean; write_rtlil $work/$side.il"
done

# prove
echo "equiv: proving ${module} of the working tree against $rev"
yosys -q -l "$work/equiv.log" -p "read_rtlil $work/gold.il; read_rtlil $work/gate.il;
  delete t:\$check t:\$assert t:\$print; opt -fast;
  equiv_make ${module}_gold ${module}_gate equiv; hierarchy -top equiv;
  equiv_simple; equiv_induct; equiv_status -assert" || {
  grep -E "unproven|ERROR" "$work/equiv.log" | head -20
  echo "equiv: FAIL"
  exit 1
}
grep -E "Of those cells" "$work/equiv.log"
echo "equiv: PASS"
