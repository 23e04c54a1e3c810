#!/usr/bin/env bash
# Scan shift check on a cut chain
set -u

netlist=$1
file_list=$2
work_dir=$3
mkdir -p "$work_dir"
failed=0
passed=0

if [ -z "${SCAN_SHIFT_SIM:-}" ]; then
  echo "ERROR: SCAN_SHIFT_SIM is not given"
  exit 2
fi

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

# Cut chain 5 in the middle
echo "case  chain 5 cut in the middle"
if ! python3 tests/cases/cut_scan_chain.py "$netlist" "$work_dir/cut.v" --chain 5; then
  echo "wrong chain 5 cut: the copy could not be made"
  failed=$((failed + 1))
else
  python3 scripts/scan_shift.py trace "$work_dir/cut.v" --out "$work_dir/chains.txt" > "$work_dir/trace.log" 2>&1
  expect "trace sees the cut" $? 1 "^    5 .* cut after" "$work_dir/trace.log"
  grep -v -x -F "$netlist" "$file_list" | sed "\$i $work_dir/cut.v" > "$work_dir/cut_files.f"
  $SCAN_SHIFT_SIM "$work_dir/cut_files.f" +chains="$work_dir/chains.txt" > "$work_dir/shift.log" 2>&1
  status=$?
  expect "shift fails on chain 5" $status 1 "^chain  5 .* FAIL" "$work_dir/shift.log"
  expect "the other chains pass" $status 1 "^scan shift: 15 passed, 1 failed" "$work_dir/shift.log"
  grep -E '^chain  5|^scan shift' "$work_dir/shift.log"
fi

# Trace a netlist that does not exist
echo "case  missing netlist"
python3 scripts/scan_shift.py trace "$work_dir/no_such.v" --out "$work_dir/none.txt" > "$work_dir/missing.log" 2>&1
expect "missing netlist" $? 2 "ERROR" "$work_dir/missing.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
