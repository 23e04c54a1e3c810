#!/usr/bin/env bash
# Cell census on a small netlist and on broken copies of it
set -u

work_dir=$1
shift
libs=("$@")
netlist=tests/cases/cell_census_small.v
expected=tests/cases/cell_census_small.expected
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

census() {
  python3 scripts/cell_census.py "$1" --liberty "${libs[@]}" > "$2" 2>&1
}

# Count the small netlist and compare every expected line
echo "case  small netlist"
census "$netlist" "$work_dir/small.txt"
status=$?
missing=0
while IFS= read -r line; do
  if ! grep -q -x -F -- "$line" "$work_dir/small.txt"; then
    echo "      missing: $line"
    missing=$((missing + 1))
  fi
done < "$expected"
if [ $status -eq 0 ] && [ $missing -eq 0 ]; then
  echo "ok    small netlist ($(wc -l < "$expected") lines as expected)"
  passed=$((passed + 1))
else
  echo "wrong small netlist: exit $status, $missing expected lines missing; see $work_dir/small.txt"
  failed=$((failed + 1))
fi

# Put statements in that the reader does not know
echo "case  behavioural statements"
sed 's/^  assign y = q2;/  initial y = 1'"'"'b0;/' "$netlist" > "$work_dir/initial.v"
census "$work_dir/initial.v" "$work_dir/initial.log"
expect "initial statement" $? 2 "ERROR.*initial.v:23: statement not read, starting 'initial'" "$work_dir/initial.log"
sed 's/^  assign y = q2;/  always @(posedge clk) y <= q2;/' "$netlist" > "$work_dir/always.v"
census "$work_dir/always.v" "$work_dir/always.log"
expect "always statement" $? 2 "ERROR.*always.v:23: unexpected character '@'" "$work_dir/always.log"

# Rename a master to one that no Liberty file has
echo "case  unknown master"
sed 's/NAND2x1_ASAP7_75t_R g2/NAND2x9_ASAP7_75t_R g2/' "$netlist" > "$work_dir/master.v"
census "$work_dir/master.v" "$work_dir/master.log"
expect "unknown master" $? 2 "ERROR.*NAND2x9_ASAP7_75t_R of g2 is in no Liberty" "$work_dir/master.log"

# Drop one bit of a concatenation on a macro bus
echo "case  short macro bus"
sed 's/{ a, b, 4.b0000 }/{ a, b, 3'"'"'b000 }/' "$netlist" > "$work_dir/bus.v"
census "$work_dir/bus.v" "$work_dir/bus.log"
expect "short macro bus" $? 2 "ERROR.*pin addr_in takes 6 bits, 5 given" "$work_dir/bus.log"

# Connect a pin that the master lacks
echo "case  pin not on the master"
sed 's/INVx1_ASAP7_75t_R i7 (.A(rd27), .Y(n_d5))/INVx1_ASAP7_75t_R i7 (.A(rd27), .Z(n_d5))/' "$netlist" > "$work_dir/pin.v"
census "$work_dir/pin.v" "$work_dir/pin.log"
expect "pin not on the master" $? 2 "ERROR.*i7 connects pin Z" "$work_dir/pin.log"

# Drive one net from two cells
echo "case  two drivers"
sed 's/BUFx2_ASAP7_75t_R hold1 (.A(b), .Y(n_d4))/BUFx2_ASAP7_75t_R hold1 (.A(b), .Y(n_d3))/' "$netlist" > "$work_dir/drivers.v"
census "$work_dir/drivers.v" "$work_dir/drivers.log"
expect "two drivers" $? 2 "ERROR.*nets with several drivers" "$work_dir/drivers.log"

# Cut the netlist inside an instance
echo "case  truncated netlist"
head -n 30 "$netlist" > "$work_dir/truncated.v"
census "$work_dir/truncated.v" "$work_dir/truncated.log"
expect "truncated netlist" $? 2 "ERROR.*truncated.v:31: module has no endmodule" "$work_dir/truncated.log"
head -c 600 "$netlist" > "$work_dir/cut.v"
census "$work_dir/cut.v" "$work_dir/cut.log"
expect "netlist cut inside an instance" $? 2 "ERROR.*netlist ends early" "$work_dir/cut.log"

# Read a Liberty file that does not exist
echo "case  missing Liberty"
python3 scripts/cell_census.py "$netlist" --liberty "$work_dir/no_such.lib" > "$work_dir/liberty.log" 2>&1
expect "missing Liberty" $? 2 "ERROR cannot read Liberty" "$work_dir/liberty.log"

echo "cell census self-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
