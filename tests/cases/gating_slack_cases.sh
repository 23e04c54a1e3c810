#!/usr/bin/env bash
# Gating slack report on bad copies of a run's timing tables
set -uo pipefail

run=${1:?usage: gating_slack_cases.sh SIGNOFF_RUN_FOLDER [WORK]}
work=${2:-build/selftest/gating_slack}
script="$(dirname "$0")/../../scripts/gating_slack.py"
passed=0
failed=0

# Copy the three corners' tables of the functional mode
fresh() {
  rm -rf "$work/$1" && mkdir -p "$work/$1"
  for corner in SS TT FF; do
    mkdir -p "$work/$1/timing/func/$corner"
    cp "$run/timing/func/$corner/sta.tsv" "$work/$1/timing/func/$corner/"
  done
}

expect() {
  local want=$1 name=$2
  python3 "$script" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    passed=$((passed + 1)); echo "PASS  $name: exit $status as expected ($want)"
  else
    failed=$((failed + 1)); echo "FAIL  $name: exit $status, wanted $want"; tail -3 "$work/$name.log"
  fi
}

echo "gating slack self-test on $run"

fresh untouched
expect pass untouched

# Turn one gate's setup slack negative at SS
fresh negative_setup
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $1 == "slack" && $3 == "setup" && $6 ~ /\/ENA$/ { $5 = "-0.004"; done = 1 } { print }' \
  "$run/timing/func/SS/sta.tsv" > "$work/negative_setup/timing/func/SS/sta.tsv"
expect fail negative_setup

# Turn one gate's hold slack negative at FF
fresh negative_hold
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $1 == "slack" && $3 == "hold" && $6 ~ /\/ENA$/ { $5 = "-0.001"; done = 1 } { print }' \
  "$run/timing/func/FF/sta.tsv" > "$work/negative_hold/timing/func/FF/sta.tsv"
expect fail negative_hold

# Remove a corner's table
fresh missing_corner
rm "$work/missing_corner/timing/func/TT/sta.tsv"
expect fail missing_corner

# Cut a slack line short
fresh cut_line
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $1 == "slack" && $6 ~ /\/ENA$/ { print $1, $2, $3; done = 1; next } { print }' \
  "$run/timing/func/SS/sta.tsv" > "$work/cut_line/timing/func/SS/sta.tsv"
expect fail cut_line

# Drop every enable check of one corner
fresh no_enables
awk -F'\t' '!($1 == "slack" && $6 ~ /\/ENA$/)' "$run/timing/func/FF/sta.tsv" > "$work/no_enables/timing/func/FF/sta.tsv"
expect fail no_enables

echo "gating slack self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
