#!/bin/bash
# Metal-only ECO routing of changed nets

# Usage: ECO_IN=in.odb ECO_NETS=nets.txt ECO_OUT=out.odb eco/eco_route.sh
# The scratch folder is ECO_WORK, by default beside ECO_OUT. ECO_STAGES
# picks stages, for example "check" alone on an existing output.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${ECO_IN:?}" "${ECO_NETS:?}" "${ECO_OUT:?}"
export ECO_IN ECO_NETS ECO_OUT
export ECO_WORK=${ECO_WORK:-${ECO_OUT%.odb}_work}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
openroad=${OPENROAD_EXE:-openroad}
mkdir -p "$ECO_WORK"

for stage in ${ECO_STAGES:-def route splice check}; do
  echo "eco_route: stage $stage, log $ECO_WORK/$stage.log"
  set +e
  ECO_STAGE=$stage /usr/bin/time -f "eco_route: stage $stage took %e s, peak %M KB" \
    -o "$ECO_WORK/$stage.time" "$openroad" -no_init -threads 4 -exit eco/eco_route.tcl 2>&1 |
    tee "$ECO_WORK/$stage.log" |
    grep --line-buffered -E '^eco_route|ERROR|^Error|DRT-0195|DRT-0199|GRT-0018'
  status=${PIPESTATUS[0]}
  set -e
  cat "$ECO_WORK/$stage.time"
  if [ "$status" -ne 0 ]; then
    echo "eco_route: stage $stage failed (status $status)"
    exit 1
  fi
done
echo "eco_route: done, $ECO_OUT"
