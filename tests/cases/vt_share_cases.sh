#!/usr/bin/env bash
# Threshold share check on bad inputs
set -u

netlist=$1
work_dir=$2
mkdir -p "$work_dir"
failed=0
passed=0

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

# Turn every RVT cell into SLVT
echo "case  RVT cells renamed to SLVT"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$netlist" > "$work_dir/slvt.v"
python3 scripts/vt_share.py "$work_dir/slvt.v" > "$work_dir/slvt.log" 2>&1
expect "mostly SLVT" $? 1 "^FAIL  SLVT share" "$work_dir/slvt.log"
grep '^FAIL' "$work_dir/slvt.log"

# Tighten the limit below the real share
echo "case  limit of 0.1%"
python3 scripts/vt_share.py "$netlist" --limit 0.1 > "$work_dir/tight.log" 2>&1
expect "tightened limit" $? 1 "^FAIL  SLVT share" "$work_dir/tight.log"

# Cut the netlist short
echo "case  truncated netlist"
head -c 200000 "$netlist" > "$work_dir/truncated.v"
python3 scripts/vt_share.py "$work_dir/truncated.v" > "$work_dir/truncated.log" 2>&1
expect "truncated netlist" $? 2 "ERROR" "$work_dir/truncated.log"

# Read a file that does not exist
echo "case  missing netlist"
python3 scripts/vt_share.py "$work_dir/no_such.v" > "$work_dir/missing.log" 2>&1
expect "missing netlist" $? 2 "ERROR" "$work_dir/missing.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
