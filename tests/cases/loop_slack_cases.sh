#!/usr/bin/env bash
# Loop slack check on bad inputs
set -u

netlist=$1
spef=$2
work_dir=$3
mkdir -p "$work_dir"
failed=0

# Expect the check to fail with a message in its log
refuse() {
  local name=$1 pattern=$2 slug
  shift 2
  slug=${name// /_}
  if make --no-print-directory loop-slack OWN="$work_dir/$slug" "$@" > "$work_dir/$slug.log" 2>&1; then
    echo "wrong $name: the check passed"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$work_dir/$slug.log"; then
    echo "ok    $name"
  else
    echo "wrong $name: no '$pattern' in $work_dir/$slug.log"
    failed=$((failed + 1))
  fi
}

# Ask more than any path has, and read no parasitics
refuse "margin above the slack" "FAIL" LOOP_MARGIN_PS=1000 LOOP_NETLIST="$netlist" LOOP_SPEF="$spef"
refuse "no parasitics" "cannot read" LOOP_NETLIST="$netlist" LOOP_SPEF="$work_dir/none.spef"

echo "loop slack self-test: $((2 - failed)) of 2 bad inputs refused"
[ "$failed" -eq 0 ]
