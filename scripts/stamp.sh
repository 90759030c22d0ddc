#!/bin/bash
# Flow stage stamps

set -u
cd "$(dirname "$0")/.."
stamps=${STAMP_DIR:?STAMP_DIR is not set}
stages=${FLOW_STAGES:?FLOW_STAGES is not set}
action=${1:-}
stage=${2:-}
shift 2 || true

fail() {
  echo "stamp: $*" >&2
  exit 2
}

[ -n "$stage" ] || fail "usage: stamp.sh check STAGE [-s SETTINGS] [-i INPUT...] [-r RESULT...] | commit STAGE"
case " $stages " in
  *" $stage "*) ;;
  *) fail "$stage is not one of the stages ($stages)" ;;
esac
mkdir -p "$stamps"
stamp=$stamps/$stage.sha256

# find the stage before this one
previous=
for name in $stages; do
  [ "$name" = "$stage" ] && break
  previous=$name
done

if [ "$action" = commit ]; then
  [ -f "$stamps/$stage.pending" ] || fail "$stage has no pending hash, so it was not checked first"
  mv "$stamps/$stage.pending" "$stamp"
  mv "$stamps/$stage.inputs.pending" "$stamps/$stage.inputs"
  rm -f "$stamps/$stage.stale"
  echo "stamp: $stage recorded ($(cut -c1-12 "$stamp"))"
  exit 0
fi
[ "$action" = check ] || fail "unknown action '$action'"

# sort the arguments into settings, inputs and results
settings=
inputs=()
results=()
list=
for argument in "$@"; do
  case $argument in
    -s|-i|-r) list=$argument ;;
    *)
      case $list in
        -s) settings="$settings $argument" ;;
        -i) inputs+=("$argument") ;;
        -r) results+=("$argument") ;;
        *) fail "argument '$argument' comes before -s, -i or -r" ;;
      esac
      ;;
  esac
done

# List what the hash covers, one line each, with paths relative to the
# repository so that a moved checkout keeps its stamps.
manifest=$stamps/$stage.inputs.pending
{
  echo "stage $stage"
  [ -z "$settings" ] || echo "settings$settings"
  if [ -n "$previous" ]; then
    [ -f "$stamps/$previous.sha256" ] || fail "$previous has no stamp, so $stage cannot be checked"
    echo "previous $previous $(cat "$stamps/$previous.sha256")"
  fi
  for file in "${inputs[@]}"; do
    [ -f "$file" ] || fail "input $file of $stage does not exist"
    echo "file ${file#$PWD/} $(sha256sum < "$file" | cut -d' ' -f1)"
  done
} > "$manifest" || exit 2
hash=$(sha256sum < "$manifest" | cut -d' ' -f1)
echo "$hash" > "$stamps/$stage.pending"

# say why the stage reruns
reason=
missing=()
for file in "${results[@]}"; do
  [ -e "$file" ] || missing+=("${file##*/}")
done
if [ ! -f "$stamp" ] && [ -f "$stamps/$stage.stale" ]; then
  reason=$(cat "$stamps/$stage.stale")
elif [ ! -f "$stamp" ] && [ -f "$stamps/$stage.inputs" ]; then
  reason="its last run did not finish"
elif [ ! -f "$stamp" ]; then
  reason="it has no stamp"
elif [ "$(cat "$stamp")" != "$hash" ]; then
  changed=$(diff "$stamps/$stage.inputs" "$manifest" 2>/dev/null \
    | sed -n -e 's/^[<>] file \([^ ]*\) .*/\1/p' -e 's/^[<>] previous \([^ ]*\) .*/stamp of \1/p' -e 's/^[<>] settings.*/settings/p' \
    | sort -u | paste -sd, | sed 's/,/, /g')
  reason="its inputs changed (${changed:-no record of the last inputs})"
elif [ ${#missing[@]} -gt 0 ]; then
  reason="results are missing (${missing[*]})"
fi

if [ -z "$reason" ]; then
  rm -f "$stamps/$stage.pending" "$manifest"
  echo "stamp: $stage is up to date ($(cut -c1-12 "$stamp"))"
  exit 0
fi

# Drop this stamp and every later one before the run, so that an
# interrupted run leaves no stage that looks current on old results.
rm -f "$stamp" "$stamps/$stage.stale"
later=0
for name in $stages; do
  if [ $later = 1 ]; then
    rm -f "$stamps/$name.sha256"
    echo "$stage reran" > "$stamps/$name.stale"
  fi
  [ "$name" = "$stage" ] && later=1
done
echo "stamp: $stage reruns with every later stage, because $reason"
exit 10
