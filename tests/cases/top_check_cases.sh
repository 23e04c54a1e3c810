#!/usr/bin/env bash
# Top-level check on bad inputs
set -u

handoff_dir=$1
check_dir=$2
work_dir=$3
prefix=${HANDOFF_NAME:?HANDOFF_NAME names the hand-off files}
mkdir -p "$work_dir"
failed=0
passed=0

run_top() {
  local views=$1 mode=$2 log=$3
  TOP_CHECK_SIDE=top TOP_CHECK_MODE=$mode CORNER=SS PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
    HANDOFF_DIR="$views" TOP_CHECK_OUT="$work_dir/top_${mode}_SS.tsv" \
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
  for file in "$handoff_dir"/"$prefix"*.*; do
    ln -s "$(realpath "$file")" "$views/"
  done
}

for file in block_func_SS.tsv block_shift_SS.tsv block_func_FF.tsv block_shift_FF.tsv top_func_SS.tsv top_func_FF.tsv \
  top_shift_FF.tsv block_func_SS_ports.tsv block_shift_SS_ports.tsv block_func_FF_ports.tsv block_shift_FF_ports.tsv \
  top_shift_SS.tsv top_func_SS_ports.tsv top_func_FF_ports.tsv top_shift_SS_ports.tsv top_shift_FF_ports.tsv; do
  if [ ! -s "$check_dir/$file" ]; then
    echo "ERROR: no $check_dir/$file, run make top-check first"
    exit 2
  fi
  cp "$check_dir/$file" "$work_dir/"
done

# Give the top the fast view at the slow corner
echo "case  fast Liberty view read at SS"
link_views "$work_dir/swapped"
ln -sf "$(realpath "$handoff_dir/${prefix}_fast.lib")" "$work_dir/swapped/${prefix}_slow.lib"
run_top "$work_dir/swapped" func "$work_dir/swapped_func.log"
run_top "$work_dir/swapped" shift "$work_dir/swapped_shift.log"
python3 scripts/top_check_table.py "$work_dir" > "$work_dir/swapped_table.log" 2>&1
expect "fast view at SS" $? 1 "^FAIL  media_outputs setup in func at SS" "$work_dir/swapped_table.log"
grep '^FAIL' "$work_dir/swapped_table.log" | head -4

# Give the top the fast shift view at the slow corner
echo "case  fast shift view read at SS"
link_views "$work_dir/fast_shift"
ln -sf "$(realpath "$handoff_dir/${prefix}_shift_fast.lib")" "$work_dir/fast_shift/${prefix}_shift_slow.lib"
cp "$check_dir/top_func_SS.tsv" "$check_dir/top_func_SS_ports.tsv" "$work_dir/"
run_top "$work_dir/fast_shift" shift "$work_dir/fast_shift.log"
python3 scripts/top_check_table.py "$work_dir" > "$work_dir/fast_shift_table.log" 2>&1
expect "fast shift view at SS" $? 1 "^FAIL  scan_outputs setup in shift at SS" "$work_dir/fast_shift_table.log"
grep '^FAIL' "$work_dir/fast_shift_table.log" | head -4

# Give the functional view in place of the shift view, which has no arc to scan_out
echo "case  functional view as the shift view at SS"
link_views "$work_dir/func_as_shift"
ln -sf "$(realpath "$handoff_dir/${prefix}_slow.lib")" "$work_dir/func_as_shift/${prefix}_shift_slow.lib"
python3 scripts/view_arcs.py "$work_dir/func_as_shift/${prefix}_shift_slow.lib" \
  --require scan_in=16 --require scan_out=16 > "$work_dir/func_as_shift_arcs.log" 2>&1
expect "view arcs of the functional view" $? 1 "^FAIL  scan_out: 0 of 16 ports" "$work_dir/func_as_shift_arcs.log"
run_top "$work_dir/func_as_shift" shift "$work_dir/func_as_shift.log"
expect "top check of the functional view in shift" $? 2 "ERROR: no timed path -to {output scan_out\*}" \
  "$work_dir/func_as_shift.log"

# Move the media clock's launch reference 50 ps late, as a stale report would
echo "case  media input reference 50 ps late at SS"
link_views "$work_dir/late_reference"
rm "$work_dir/late_reference/${prefix}_port_reference.txt"
awk '$1 == "func" && $2 == "SS" && $3 == "clk_dfi" { $4 = sprintf("%.1f", $4 + 50) } { print }' \
  "$handoff_dir/${prefix}_port_reference.txt" > "$work_dir/late_reference/${prefix}_port_reference.txt"
run_top "$work_dir/late_reference" func "$work_dir/late_reference_func.log"
run_top "$work_dir/late_reference" shift "$work_dir/late_reference_shift.log"
python3 scripts/top_check_table.py "$work_dir" > "$work_dir/late_reference_table.log" 2>&1
expect "media input reference 50 ps late" $? 1 "^FAIL  media_inputs setup in func at SS" "$work_dir/late_reference_table.log"
grep '^FAIL' "$work_dir/late_reference_table.log" | head -4

# Lower the hold arcs of the host inputs in the slow shift view by 2 ps, so
# that the top reads more hold slack on them than the block has
echo "case  host input hold arcs 2 ps low in the slow shift view"
link_views "$work_dir/optimistic_host"
rm "$work_dir/optimistic_host/${prefix}_shift_slow.lib"
python3 tests/cases/optimistic_view.py "$handoff_dir/${prefix}_shift_slow.lib" \
  "$work_dir/optimistic_host/${prefix}_shift_slow.lib" --pins 'host_.*' --delta 2
cp "$check_dir/top_func_SS.tsv" "$check_dir/top_func_SS_ports.tsv" "$work_dir/"
run_top "$work_dir/optimistic_host" shift "$work_dir/optimistic_host.log"
python3 scripts/top_check_table.py "$work_dir" > "$work_dir/optimistic_host_table.log" 2>&1
expect "host input hold 2 ps optimistic in shift" $? 1 "^FAIL  host_inputs hold in shift at SS reads" \
  "$work_dir/optimistic_host_table.log"
grep '^FAIL' "$work_dir/optimistic_host_table.log" | head -4

# Lower the hold arcs of the media inputs in the slow functional view by 5 ps.
# The block's clock reconvergence credit, which the top can't take, hides
# that in the comparison of the groups, but not port by port.
echo "case  media input hold arcs 5 ps low in the slow functional view"
link_views "$work_dir/optimistic_media"
rm "$work_dir/optimistic_media/${prefix}_slow.lib"
python3 tests/cases/optimistic_view.py "$handoff_dir/${prefix}_slow.lib" \
  "$work_dir/optimistic_media/${prefix}_slow.lib" --pins 'media_.*' --delta 5
cp "$check_dir/top_shift_SS.tsv" "$check_dir/top_shift_SS_ports.tsv" "$work_dir/"
run_top "$work_dir/optimistic_media" func "$work_dir/optimistic_media.log"
python3 scripts/top_check_table.py "$work_dir" > "$work_dir/optimistic_media_table.log" 2>&1
status=$?
if grep -q '^FAIL  media_inputs hold in func at SS differs' "$work_dir/optimistic_media_table.log"; then
  echo "note: the group comparison caught the optimistic media view too"
fi
expect "media input hold 5 ps optimistic in func" $status 1 "^FAIL  media_inputs hold in func at SS reads" \
  "$work_dir/optimistic_media_table.log"
grep '^FAIL' "$work_dir/optimistic_media_table.log" | head -4
grep '^media_inputs   func   SS ' "$work_dir/optimistic_media_table.log"

# Leave out the latency report
echo "case  no latency report"
link_views "$work_dir/no_latency"
rm "$work_dir/no_latency/${prefix}_clock_latency.txt"
run_top "$work_dir/no_latency" func "$work_dir/no_latency.log"
expect "no latency report" $? 2 "ERROR: cannot read .*${prefix}_clock_latency.txt" "$work_dir/no_latency.log"

# Drop the clk_dfi rows from the latency report
echo "case  latency report without clk_dfi at SS"
link_views "$work_dir/short_latency"
rm "$work_dir/short_latency/${prefix}_clock_latency.txt"
grep -v '^clk_dfi  registers' "$handoff_dir/${prefix}_clock_latency.txt" > "$work_dir/short_latency/${prefix}_clock_latency.txt"
run_top "$work_dir/short_latency" func "$work_dir/short_latency.log"
expect "latency report without clk_dfi" $? 2 "ERROR: no mean arrival of clk_dfi at SS" "$work_dir/short_latency.log"

# Leave out the port reference report
echo "case  no port reference report"
link_views "$work_dir/no_reference"
rm "$work_dir/no_reference/${prefix}_port_reference.txt"
run_top "$work_dir/no_reference" func "$work_dir/no_reference.log"
expect "no port reference report" $? 2 "ERROR: cannot read .*${prefix}_port_reference.txt" "$work_dir/no_reference.log"

# Drop the shift-mode rows from the port reference report
echo "case  port reference report without the shift mode"
link_views "$work_dir/no_shift_reference"
rm "$work_dir/no_shift_reference/${prefix}_port_reference.txt"
grep -v '^shift ' "$handoff_dir/${prefix}_port_reference.txt" > "$work_dir/no_shift_reference/${prefix}_port_reference.txt"
run_top "$work_dir/no_shift_reference" shift "$work_dir/no_shift_reference.log"
expect "port reference report without the shift mode" $? 2 "ERROR: no reference arrival of clk_core in shift at SS" \
  "$work_dir/no_shift_reference.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
