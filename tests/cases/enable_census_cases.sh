#!/usr/bin/env bash
# Enable census on a small netlist of known enables, and on bad copies of it that must fail.
# Usage: tests/cases/enable_census_cases.sh WORK_DIR
set -u

work_dir=$1
mkdir -p "$work_dir"
netlist=tests/cases/enable_census_small.v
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

census() {
  python3 scripts/enable_census.py "$1" --csv "$2" --name "$3"
}

echo "case  the small netlist"
census "$netlist" "$work_dir/small.csv" small > "$work_dir/small.log" 2>&1
status=$?
expect "two flops under the port en" $status 0 "^u_csr,net en,port en,2,u_csr.t_q:2,0,load,no,logic on ports" "$work_dir/small.csv"
expect "counter bit 1 under bit 0" $status 0 "^u_picker,net c0_qn,flop u_picker.count_q,1," "$work_dir/small.csv"
expect "3 of 5 flops" $status 0 "^total  *5  *3 " "$work_dir/small.log"

echo "case  netlist cut short"
head -n 30 "$netlist" > "$work_dir/truncated.v"
census "$work_dir/truncated.v" "$work_dir/truncated.csv" truncated > "$work_dir/truncated.log" 2>&1
expect "truncated netlist" $? 2 "^ERROR" "$work_dir/truncated.log"

echo "case  a cell that no Liberty file holds"
sed 's/AO32x1_ASAP7_75t_R t1_hold/AO32x9_ASAP7_75t_R t1_hold/' "$netlist" > "$work_dir/unknown_cell.v"
census "$work_dir/unknown_cell.v" "$work_dir/unknown_cell.csv" unknown > "$work_dir/unknown_cell.log" 2>&1
expect "unknown cell" $? 2 "^ERROR instance t1_hold: no Liberty cell" "$work_dir/unknown_cell.log"

echo "case  a pin that the cell does not have"
sed 's/(.A(en), .Y(en_n))/(.A(en), .Z(en_n))/' "$netlist" > "$work_dir/unknown_pin.v"
census "$work_dir/unknown_pin.v" "$work_dir/unknown_pin.csv" pin > "$work_dir/unknown_pin.log" 2>&1
expect "unknown pin" $? 2 "^ERROR instance en_inv: cell .* has no pin Z" "$work_dir/unknown_pin.log"

echo "case  netlist missing"
census "$work_dir/no_such.v" "$work_dir/missing.csv" missing > "$work_dir/missing.log" 2>&1
expect "missing netlist" $? 2 "^ERROR" "$work_dir/missing.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
