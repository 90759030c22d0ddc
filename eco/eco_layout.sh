#!/bin/bash
# Metal-only ECO of the backlog fix on the final database of the base

# Usage: ECO_BASE=base/6_final.odb ECO_BASE_SDC=base/6_final.sdc
#   ECO_LIBS=slow_libs.txt ECO_LAYOUT=out_dir ORFS_ECO="make ... FLOW_VARIANT=eco"
#   ECO_RESULTS=results_of_that_variant eco/eco_layout.sh
# Stages, each timed, with its log in $ECO_LAYOUT/work:
#   copy    the base's database and its MD5
#   dump    netlist and placement (eco/eco_dump.tcl)
#   timing  arrivals of the base (eco/eco_arrivals.tcl)
#   map     the fix onto free spares (eco/eco_map.py), checked by simulation
#   edit    the pin connections (eco/eco_edit.tcl); no cell changes
#   route   the changed nets alone, on M2 to M4 (eco/eco_route.sh); on
#           violations at the ECO's nets, map again without the spares
#           that they name (eco/eco_avoid.py), three rounds at most
#   finish  the flow's final report and GDS on the routed database
# Nothing else of the flow runs: no placement, no repair, no flavour swap.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${ECO_BASE:?}" "${ECO_BASE_SDC:?}" "${ECO_LIBS:?}" "${ECO_LAYOUT:?}" "${ORFS_ECO:?}" "${ECO_RESULTS:?}"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
openroad=${OPENROAD_EXE:-openroad}
work=$ECO_LAYOUT/work
rm -rf "$ECO_LAYOUT"
mkdir -p "$work"
start=$(date +%s)
peak=0

run() {
  local stage=$1
  shift
  echo "eco_layout: stage $stage, log $work/$stage.log"
  if ! /usr/bin/time -f "%e %M" -o "$work/$stage.time" "$@" > "$work/$stage.log" 2>&1; then
    tail -n 20 "$work/$stage.log"
    echo "eco_layout: stage $stage FAILED"
    exit 1
  fi
  read -r seconds kbytes < <(tail -n 1 "$work/$stage.time")
  peak=$(( kbytes > peak ? kbytes : peak ))
  echo "eco_layout: stage $stage took $seconds s, peak $(( kbytes / 1024 )) MB"
}

cp "$ECO_BASE" "$work/base.odb"
md5sum "$ECO_BASE" | cut -d' ' -f1 > "$ECO_LAYOUT/base.md5"
echo "eco_layout: base $ECO_BASE, MD5 $(cat "$ECO_LAYOUT/base.md5")"
run dump env ECO_IN="$work/base.odb" ECO_DUMP="$work/base.dump" \
  "$openroad" -no_init -exit eco/eco_dump.tcl
run timing env ECO_IN="$work/base.odb" ECO_SDC="$ECO_BASE_SDC" ECO_LIBS="$ECO_LIBS" \
  ECO_ARRIVALS="$work/arrivals.txt" "$openroad" -no_init -exit eco/eco_arrivals.tcl
# Map, edit and route. A route that leaves violations at the ECO's nets (a
# spare pin that the held wiring around it blocks) names the spares to
# avoid (eco/eco_avoid.py), and the next round maps without them; three
# rounds at most.
avoid=$ECO_LAYOUT/avoid.txt
if [ -n "${ECO_AVOID:-}" ]; then cp "$ECO_AVOID" "$avoid"; else : > "$avoid"; fi
for round in 1 2 3; do
  echo "eco_layout: round $round, $(wc -l < "$avoid") spares avoided"
  run map python3 eco/eco_map.py --dump "$work/base.dump" --arrivals "$work/arrivals.txt" \
    --avoid "$avoid" --edits "$ECO_LAYOUT/edits.tcl" --report "$ECO_LAYOUT/map.rpt"
  grep "^eco_map" "$work/map.log"
  run edit env ECO_IN="$work/base.odb" ECO_EDITS="$ECO_LAYOUT/edits.tcl" ECO_OUT="$work/edited.odb" \
    ECO_NETS="$ECO_LAYOUT/changed_nets.txt" "$openroad" -no_init -exit eco/eco_edit.tcl
  grep "^eco_edit" "$work/edit.log"
  rm -rf "$work/route"
  if ECO_IN="$work/edited.odb" ECO_NETS="$ECO_LAYOUT/changed_nets.txt" ECO_OUT="$work/routed.odb" \
    ECO_WORK="$work/route" /usr/bin/time -f "%e %M" -o "$work/route.time" bash eco/eco_route.sh \
    > "$work/route_$round.log" 2>&1; then
    read -r seconds kbytes < <(tail -n 1 "$work/route.time")
    peak=$(( kbytes > peak ? kbytes : peak ))
    echo "eco_layout: stage route took $seconds s, peak $(( kbytes / 1024 )) MB"
    grep "^eco_route" "$work/route_$round.log" | grep -v "stage .* log" || true
    break
  fi
  read -r seconds kbytes < <(tail -n 1 "$work/route.time")
  peak=$(( kbytes > peak ? kbytes : peak ))
  echo "eco_layout: stage route failed after $seconds s, peak $(( kbytes / 1024 )) MB"
  grep "^eco_route" "$work/route_$round.log" | grep -v "stage .* log" | tail -n 4 || true
  if [ "$round" = 3 ] || [ ! -s "$work/route/route_drc.rpt" ]; then
    echo "eco_layout: stage route FAILED"
    exit 1
  fi
  cp "$work/route/route_drc.rpt" "$ECO_LAYOUT/route_drc_$round.rpt"
  python3 eco/eco_avoid.py --drc "$work/route/route_drc.rpt" --edits "$ECO_LAYOUT/edits.tcl" \
    --dump "$work/base.dump" --avoid "$avoid" || { echo "eco_layout: stage route FAILED"; exit 1; }
done
# the flow's final report (extraction, IR drop, 6_final.*) and GDS
mkdir -p "$ECO_RESULTS"
rm -f "$ECO_RESULTS"/6_*
cp "$work/routed.odb" "$ECO_RESULTS/6_1_fill.odb"
cp "$ECO_BASE_SDC" "$ECO_RESULTS/6_1_fill.sdc"
cp "$ECO_BASE_SDC" "$ECO_RESULTS/6_final.sdc"
run finish bash -c "$ORFS_ECO do-6_report do-gds"
run names env ODB="$ECO_RESULTS/6_final.odb" "$openroad" -exit -no_init -no_splash flow/net_names.tcl
for view in odb gds sdc v; do
  cp "$ECO_RESULTS/6_final.$view" "$ECO_LAYOUT/6_final.$view"
done
total=$(( $(date +%s) - start ))
echo "eco_layout: done in $total s, peak $(( peak / 1024 )) MB, $ECO_LAYOUT/6_final.odb" | tee "$ECO_LAYOUT/summary.txt"
