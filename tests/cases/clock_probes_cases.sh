#!/usr/bin/env bash
# Clock probes of the netlist clock phase check on gated leaves and bad inputs
set -u

netlist=$1
def_file=$2
spef=$3
work_dir=$4
mkdir -p "$work_dir"
failed=0
passed=0

expect_fail() {
  local name=$1 status=$2 pattern=$3 log=$4
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "ok    $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "wrong $name: exit $status, wanted a failure and '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

# The probes of the netlist as it is, and its ungated register clock pins
echo "case  probes of $netlist"
python3 scripts/clock_probes.py "$netlist" "$def_file" --out "$work_dir/probes.txt" \
  --ungated "$work_dir/ungated.txt" > "$work_dir/probes.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "ok    probes on ungated leaves (exit 0)"
  passed=$((passed + 1))
else
  echo "wrong probes on ungated leaves: exit $status; see $work_dir/probes.log"
  failed=$((failed + 1))
fi

# A register clock pin behind a register clock gate: the gate's first load
gated=$(python3 - "$netlist" <<'PYTHON'
import sys
sys.dont_write_bytecode = True
sys.path.insert(0, "scripts")
from scan_shift import read_netlist
instances, _ = read_netlist(sys.argv[1])
dividers = {"u_clocks.u_gate_h.u_icg", "u_clocks.u_gate_dfi.u_icg"}
outputs = {pins.get("GCLK"): name for name, (master, pins) in instances.items()
           if master.startswith("ICG") and name not in dividers}
for name, (master, pins) in sorted(instances.items()):
    if master.startswith("SDFH") and pins.get("CLK") in outputs:
        print(f"{name}/CLK")
        break
PYTHON
)

# Force a probe onto that gated leaf, and onto a pin that is no clock pin
echo "case  probe forced onto a gated leaf, ${gated:-none found}"
if [ -n "$gated" ]; then
  python3 scripts/clock_probes.py "$netlist" "$def_file" --out "$work_dir/forced.txt" --force "$gated" \
    > "$work_dir/forced_gated.log" 2>&1
  expect_fail "probe on a gated leaf" $? "refused: it is behind the register clock gate" "$work_dir/forced_gated.log"
  grep -m 1 '^ERROR' "$work_dir/forced_gated.log"
  if [ -e "$work_dir/forced.txt" ]; then
    echo "wrong probe on a gated leaf: a probe list was left"
    failed=$((failed + 1))
  fi
else
  echo "wrong probe on a gated leaf: no flop hangs straight from a register clock gate in $netlist"
  failed=$((failed + 1))
fi
echo "case  probe forced onto a pin of no clock tree"
python3 scripts/clock_probes.py "$netlist" "$def_file" --out "$work_dir/forced.txt" --force no_such_flop/CLK \
  > "$work_dir/forced_none.log" 2>&1
expect_fail "probe on no clock pin" $? "refused: it is no register clock pin" "$work_dir/forced_none.log"

# Hand the timing side a probe list with the gated pin added, and none of the ungated pins
run_sdf() {
  local probes=$1 ungated=$2 log=$3
  PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} CORNER=SS DESIGN=trieste_mps NETLIST="$netlist" \
    FUNC_SDC=constraints/func.sdc SPEF="$spef" SDF="$work_dir/probes.sdf" PROBES="$probes" PROBE_UNGATED="$ungated" \
    PROBE_TABLE="$work_dir/probe_table.txt" PROBE_INCLUDE="$work_dir/clock_probes.svh" \
    sta -no_init -no_splash -threads 2 -exit scripts/netlist_sdf.tcl > "$log" 2>&1
}
echo "case  gated pin in the probe list of the timing side"
if [ -n "$gated" ] && [ -s "$work_dir/probes.txt" ]; then
  { cat "$work_dir/probes.txt"; echo "clk_core near $gated 1.0 1"; } > "$work_dir/gated_probes.txt"
  run_sdf "$work_dir/gated_probes.txt" "$work_dir/ungated.txt" "$work_dir/sdf_gated.log"
  expect_fail "gated probe at the timing side" $? "ERROR: probe .* is on no ungated leaf" "$work_dir/sdf_gated.log"
  grep -m 1 '^ERROR' "$work_dir/sdf_gated.log"
else
  echo "wrong gated probe at the timing side: no gated pin or no probe list"
  failed=$((failed + 1))
fi
echo "case  no list of ungated pins at the timing side"
run_sdf "$work_dir/probes.txt" "$work_dir/no_such_ungated.txt" "$work_dir/sdf_no_list.log"
expect_fail "missing list of ungated pins" $? "ERROR: cannot read .*no_such_ungated.txt" "$work_dir/sdf_no_list.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
