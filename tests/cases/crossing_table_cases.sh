#!/usr/bin/env bash
# Clock path table on bad constraints
set -u

netlist=$1
spef_dir=$2
work_dir=$3
mkdir -p "$work_dir"
failed=0
passed=0

run_table() {
  local sdc=$1 spef=$2 name=$3
  MODE=func CORNER=FF NETLIST=$netlist SPEF_DIR=$spef SDC=$sdc CLOCKS="clk_core clk_h clk_dfi" \
    PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
    CROSSING_REPORT=$work_dir/$name.txt CROSSING_WORK=$work_dir/$name \
    openroad -no_init -no_splash -threads 1 -exit scripts/crossing_table.tcl > "$work_dir/$name.log" 2>&1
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

# Cut clk_h to clk_core, and stretch clk_h to clk_dfi, side by side
cp constraints/func.sdc "$work_dir/false_path.sdc"
cat >> "$work_dir/false_path.sdc" <<'EOF'

# Leave the host clock's paths into the core clock untimed
set_false_path -from [get_clocks clk_h] -to [get_clocks clk_core]
EOF
cp constraints/func.sdc "$work_dir/multicycle.sdc"
cat >> "$work_dir/multicycle.sdc" <<'EOF'

# Give the media port two host cycles
set_multicycle_path -setup 2 -from [get_clocks clk_h] -to [get_clocks clk_dfi]
set_multicycle_path -hold 1 -from [get_clocks clk_h] -to [get_clocks clk_dfi]
EOF

echo "case  false path from clk_h to clk_core, func at FF"
echo "case  multicycle path from clk_h to clk_dfi, func at FF"
run_table "$work_dir/false_path.sdc" "$spef_dir" false_path &
false_path=$!
run_table "$work_dir/multicycle.sdc" "$spef_dir" multicycle &
multicycle=$!

wait $false_path
status=$?
grep '^FAIL' "$work_dir/false_path.log"
expect "false path between clocks" $status 1 "^FAIL  false_path.sdc:[0-9]*: set_false_path covers paths between two clocks: clk_h -> clk_core" "$work_dir/false_path.log"
expect "false path leaves endpoints untimed" $status 1 "^FAIL  clk_h -> clk_core: the exceptions leave [0-9]* of [0-9]* endpoints untimed (setup)" "$work_dir/false_path.log"

wait $multicycle
status=$?
grep '^FAIL' "$work_dir/multicycle.log"
expect "multicycle path between clocks" $status 1 "^FAIL  multicycle.sdc:[0-9]*: set_multicycle_path covers paths between two clocks: clk_h -> clk_dfi" "$work_dir/multicycle.log"
grep '^clk_h     clk_dfi ' "$work_dir/multicycle.txt" | head -n 2

# Read parasitics that are not there
echo "case  missing parasitics"
run_table constraints/func.sdc "$work_dir/no_such_folder" missing_spef
expect "missing parasitics" $? 2 "ERROR: cannot read $work_dir/no_such_folder/FF.spef" "$work_dir/missing_spef.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
