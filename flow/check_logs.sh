#!/bin/sh
# Stop on constraints that match nothing in the logs of one stage

logs=$1
stage=$2
if grep -H -E "STA-03[0-9][0-9].* not found" "$logs"/${stage}*.log; then
  echo "check_logs: a constraint matches nothing in stage $stage"
  exit 1
fi
echo "check_logs: every constraint in stage $stage matched"
