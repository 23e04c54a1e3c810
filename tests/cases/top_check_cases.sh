#!/usr/bin/env bash
# Top-level check on bad inputs
set -u

handoff_dir=$1
check_dir=$2
work_dir=$3
mkdir -p "$work_dir"
failed=0
passed=0

run_top() {
  local views=$1 log=$2
  TOP_CHECK_SIDE=top CORNER=SS PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} HANDOFF_DIR="$views" \
    TOP_CHECK_OUT="$work_dir/top_SS.tsv" \
    openroad -no_init -no_splash -threads 2 -exit scripts/top_check.tcl > "$log" 2>&1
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

# Link the hand-off views into a folder of their own
link_views() {
  local views=$1
  rm -rf "$views" && mkdir -p "$views"
  for file in "$handoff_dir"/trieste_mps*.*; do
    ln -s "$(realpath "$file")" "$views/"
  done
}

for file in block_SS.tsv block_FF.tsv top_FF.tsv; do
  if [ ! -s "$check_dir/$file" ]; then
    echo "ERROR: no $check_dir/$file, run make top-check first"
    exit 2
  fi
  cp "$check_dir/$file" "$work_dir/"
done

# Give the top the fast view at the slow corner
echo "case  fast Liberty view read at SS"
link_views "$work_dir/swapped"
ln -sf "$(realpath "$handoff_dir/trieste_mps_fast.lib")" "$work_dir/swapped/trieste_mps_slow.lib"
run_top "$work_dir/swapped" "$work_dir/swapped.log"
python3 scripts/top_check_table.py "$work_dir" > "$work_dir/swapped_table.log" 2>&1
expect "fast view at SS" $? 1 "^FAIL  media_outputs setup at SS" "$work_dir/swapped_table.log"
grep '^FAIL' "$work_dir/swapped_table.log" | head -4

# Leave out the latency report
echo "case  no latency report"
link_views "$work_dir/no_latency"
rm "$work_dir/no_latency/trieste_mps_clock_latency.txt"
run_top "$work_dir/no_latency" "$work_dir/no_latency.log"
expect "no latency report" $? 2 "ERROR: cannot read .*trieste_mps_clock_latency.txt" "$work_dir/no_latency.log"

# Drop the clk_dfi rows from the latency report
echo "case  latency report without clk_dfi at SS"
link_views "$work_dir/short_latency"
rm "$work_dir/short_latency/trieste_mps_clock_latency.txt"
grep -v '^clk_dfi  registers' "$handoff_dir/trieste_mps_clock_latency.txt" > "$work_dir/short_latency/trieste_mps_clock_latency.txt"
run_top "$work_dir/short_latency" "$work_dir/short_latency.log"
expect "latency report without clk_dfi" $? 2 "ERROR: no mean arrival of clk_dfi at SS" "$work_dir/short_latency.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
