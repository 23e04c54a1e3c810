#!/usr/bin/env bash
# Register complement on the census test netlist and on bad requests
set -u

work_dir=$1
shift
libs=("$@")
netlist=tests/cases/cell_census_small.v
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

complement() {
  local log=$1
  shift
  python3 scripts/complement_registers.py "$@" --liberty "${libs[@]}" > "$log" 2>&1
}

# Complement r1 and r3, then read the result back
echo "case  two registers"
complement "$work_dir/good.log" "$netlist" --registers 'r1*' r3 --out "$work_dir/good.v"
expect "two registers complemented" $? 0 "^2 registers complemented, 4 inverters added" "$work_dir/good.log"

echo "case  register list"
if [ "$(head -n 1 "$work_dir/good.complemented.txt" | cut -c1-28)" = "# complemented registers of " ] \
   && [ "$(tail -n +2 "$work_dir/good.complemented.txt" | tr '\n' ' ')" = 'r1[0]$_DFF_P_ r3 ' ]; then
  echo "ok    register list"
  passed=$((passed + 1))
else
  echo "wrong register list; see $work_dir/good.complemented.txt"
  failed=$((failed + 1))
fi

# Each register: D from a new inverter of the old D net, QN read by a new inverter onto the old QN net
echo "case  connections around the registers"
python3 - "$netlist" "$work_dir/good.v" "${libs[@]}" > "$work_dir/connections.log" 2>&1 <<'PY'
import sys
sys.path.insert(0, "scripts")
from cell_census import Design, read_liberty, read_netlist

cells = read_liberty(sys.argv[3:])
before = Design(read_netlist(sys.argv[1]), cells)
after = Design(read_netlist(sys.argv[2]), cells)
flops = {instance.name: instance for instance in after.netlist.instances}
old = {instance.name: instance for instance in before.netlist.instances}
faults = 0
for name in ("r1[0]$_DFF_P_", "r3"):
    flop = flops[name]
    front = after.driver(after.net(flop, "D"))[1]
    loads = after.loads[after.net(flop, "QN")]
    behind = loads[0][1]
    checks = [
        front.master == "INVx1_ASAP7_75t_R",
        after.net(front, "A") == before.net(old[name], "D"),
        len(loads) == 1 and behind.master == "INVx1_ASAP7_75t_R",
        after.net(behind, "Y") == before.net(old[name], "QN"),
    ]
    if not all(checks):
        print(f"{name}: connections wrong {checks}")
        faults += 1
untouched = [name for name in old if name not in ("r1[0]$_DFF_P_", "r3")
             and old[name].pins != flops[name].pins]
if untouched:
    print(f"other instances changed: {untouched}")
    faults += 1
print(f"cells {len(before.netlist.instances)} before, {len(after.netlist.instances)} after")
print("connections: " + ("wrong" if faults else "as wanted"))
sys.exit(1 if faults else 0)
PY
expect "connections around the registers" $? 0 "^connections: as wanted" "$work_dir/connections.log"
grep '^cells' "$work_dir/connections.log"

# Ask for a pattern that matches nothing
echo "case  pattern that matches nothing"
complement "$work_dir/nothing.log" "$netlist" --registers r3 'u_none.*' --out "$work_dir/nothing.v"
expect "pattern that matches nothing" $? 2 "ERROR patterns that match no instance: u_none" "$work_dir/nothing.log"

# Ask for a register with a set and a reset
echo "case  register with a reset"
complement "$work_dir/reset.log" "$netlist" --registers r6 --out "$work_dir/reset.v"
expect "register with a reset" $? 2 "ERROR r6 (DFFASRHQNx1_ASAP7_75t_L) has pins RESETN, SETN" "$work_dir/reset.log"

# Ask for a clock gate alone
echo "case  no register among the matches"
complement "$work_dir/gate.log" "$netlist" --registers 'u_gate*' --out "$work_dir/gate.v"
expect "no register among the matches" $? 2 "ERROR the patterns match no register" "$work_dir/gate.log"

# Give the netlist a net that the new names would take
echo "case  name already in use"
sed 's/\bn_d3\b/complement_d_1/g' "$netlist" > "$work_dir/clash_in.v"
complement "$work_dir/clash.log" "$work_dir/clash_in.v" --registers 'r1*' r3 --out "$work_dir/clash.v"
expect "name already in use" $? 2 "ERROR the netlist already has a name complement_d_1" "$work_dir/clash.log"

# Cut the netlist short
echo "case  truncated netlist"
head -n 30 "$netlist" > "$work_dir/truncated_in.v"
complement "$work_dir/truncated.log" "$work_dir/truncated_in.v" --registers r3 --out "$work_dir/truncated.v"
expect "truncated netlist" $? 2 "ERROR.*module has no endmodule" "$work_dir/truncated.log"

echo "register complement self-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
