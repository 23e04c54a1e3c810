#!/usr/bin/env bash
# Clock latency report on bad inputs
set -u

final_def=$1
placed_def=$2
work_dir=$3
spef_dir=${CLOCK_SPEF_DIR:-}
mkdir -p "$work_dir"
failed=0
passed=0

# Read the sign-off's SPEF of SS with the final layout, where it is given
final_spef=
if [ -n "$spef_dir" ]; then
  final_spef=$spef_dir/SS.spef
fi

run_report() {
  local def=$1 log=$2
  shift 2
  env "$@" CORNER=SS LAYOUT_DEF="$def" FUNC_SDC=constraints/func.sdc \
    PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} PARASITICS_TCL=flow/parasitics.tcl \
    CLOCK_REPORT="${log%.log}.txt" \
    openroad -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl > "$log" 2>&1
}

expect() {
  local name=$1 status=$2 wanted=$3 pattern=$4 log=$5
  if [ "$status" -eq "$wanted" ] && grep -q -- "$pattern" "$log"; then
    echo "ok    $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "wrong $name: exit $status, wanted $wanted and '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

# Tighten the skew limit to 10 ps, and read a layout from before the clock tree, side by side
echo "case  skew limit of 10 ps on $final_def"
echo "case  layout without a clock tree, $placed_def"
run_report "$final_def" "$work_dir/tight_skew.log" SKEW_LIMIT_PS=10 CLOCK_SPEF="$final_spef" &
tight=$!
run_report "$placed_def" "$work_dir/no_tree.log" &
no_tree=$!
wait $tight
status=$?
expect "tightened skew limit" $status 1 "^FAIL  clk_core registers skew" "$work_dir/tight_skew.log"
grep '^FAIL' "$work_dir/tight_skew.log"
wait $no_tree
status=$?
expect "no clock tree" $status 1 "^FAIL  no clock tree" "$work_dir/no_tree.log"
grep '^FAIL' "$work_dir/no_tree.log"

# Hang a register clock gate straight from the clk_core port, above the tree: its flops
# are then off the tree, although a gate drives them
echo "case  register clock gate on the clk_core port, in a copy of $final_def"
if gate=$(python3 tests/cases/clock_def_edit.py "$final_def" "$work_dir/gate_on_port.def" gate-on-port); then
  run_report "$work_dir/gate_on_port.def" "$work_dir/gate_on_port.log"
  expect "register gate above the tree" $? 1 "^FAIL  no clock tree: .*behind $gate, which hangs from port clk_core" \
    "$work_dir/gate_on_port.log"
  grep '^FAIL' "$work_dir/gate_on_port.log"
else
  echo "wrong register gate above the tree: the copy could not be made (no register clock gate in $final_def?)"
  failed=$((failed + 1))
fi

# Give a SPEF older than the layout, as a sign-off of an earlier layout would leave
echo "case  SPEF older than $final_def"
touch -d 2000-01-01 "$work_dir/stale.spef"
run_report "$final_def" "$work_dir/stale_spef.log" CLOCK_SPEF="$work_dir/stale.spef"
expect "SPEF older than the layout" $? 2 "ERROR: .*stale.spef is older than" "$work_dir/stale_spef.log"

# Read a layout that does not exist
echo "case  missing layout"
run_report "$work_dir/no_such.def" "$work_dir/missing.log"
expect "missing layout" $? 2 "ERROR: cannot read" "$work_dir/missing.log"

# Give a limit that is not a number
echo "case  unreadable limit"
run_report "$work_dir/no_such.def" "$work_dir/bad_limit.log" OFFSET_LIMIT_PS=forty
expect "unreadable limit" $? 2 "ERROR: OFFSET_LIMIT_PS is not a number" "$work_dir/bad_limit.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
