#!/usr/bin/env bash
# Netlist clock phase check on cut divider gates
set -u

netlist=$1
file_list=$2
sdf=$3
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

# Tie the enable of one divider gate to a constant in a copy of the netlist
cut_gate() {
  local gate=$1 value=$2 copy=$3
  sed -E "/^ *ICG[[:alnum:]_]+ +\\\\u_clocks\\.u_gate_${gate}\\.u_icg /s/\\.ENA\\([^)]*\\)/.ENA(1'b${value})/" \
    "$netlist" > "$copy"
  [ "$(grep -c "\\.ENA(1'b${value})" "$copy")" -eq 1 ]
}

run_case() {
  local name=$1 gate=$2 value=$3 pattern=$4
  local dir=$work_dir/$name
  mkdir -p "$dir"
  echo "case  $name: enable of the clk_$gate gate tied to $value"
  if ! cut_gate "$gate" "$value" "$dir/cut.v"; then
    echo "wrong $name: the copy could not be made"
    failed=$((failed + 1))
    return
  fi
  grep -v -x -F "$netlist" "$file_list" | sed "\$i $dir/cut.v" > "$dir/files.f"
  scripts/netlist_phase.sh "$dir/files.f" "$sdf" "$dir/annotated.log" > "$dir/annotated.out" 2>&1
  expect_fail "$name, annotated" $? "$pattern" "$dir/annotated.log"
  scripts/netlist_phase.sh "$dir/files.f" none "$dir/zero_delay.log" > "$dir/zero_delay.out" 2>&1
  expect_fail "$name, zero delay" $? "$pattern" "$dir/zero_delay.log"
  grep -m 2 '^ERROR' "$dir/annotated.log"
}

# clk_dfi passes every core pulse, clk_h none
run_case dfi_open dfi 1 "^ERROR .* clk_dfi .* rose in core cycle 1 after the sync edge"
run_case h_shut h 0 "^ERROR .* clk_h .* did not rise in core cycle 0 after the sync edge"

# Pulse div_sync later than its input delay allows, so that the enable misses the gates
echo "case  div_sync 0.8 ns after the mean clk_core arrival, against 0.5 ns allowed"
scripts/netlist_phase.sh "$file_list" "$sdf" "$work_dir/late.log" +max_delay_ns=0.8 > "$work_dir/late.out" 2>&1
expect_fail "late div_sync, annotated" $? "^ERROR .* clk_h .* did not rise in core cycle 0 after the sync edge" "$work_dir/late.log"
grep -m 2 '^ERROR' "$work_dir/late.log"

# Run without the SDF file
echo "case  missing SDF file"
scripts/netlist_phase.sh "$file_list" "$work_dir/no_such.sdf" "$work_dir/no_sdf.log" > "$work_dir/no_sdf.out" 2>&1
status=$?
cp "$work_dir/no_sdf.out" "$work_dir/no_sdf.log"
expect_fail "missing SDF file" $status "ERROR: no SDF file" "$work_dir/no_sdf.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
