#!/usr/bin/env bash
# Power by group on bad copies of a sign-off run: each must fail, and the untouched run must pass.
# Usage: tests/cases/power_groups_cases.sh RUN_SIGNOFF_FOLDER WORK_DIR
set -u

run=$(cd "$1" && pwd)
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

# A copy of the run that links every input, so that a case replaces only what it spoils.
copy_run() {
  local case_dir=$work_dir/$1
  rm -rf "$case_dir"
  mkdir -p "$case_dir/power" "$case_dir/layout" "$case_dir/activity"
  ln -s "$run/report.json" "$case_dir/report.json"
  ln -s "$run/power/instances.tsv" "$case_dir/power/instances.tsv"
  for lib in "$run"/power/macro*.lib; do ln -s "$lib" "$case_dir/power/"; done
  ln -s "$run/layout/final.v" "$case_dir/layout/final.v"
  ln -s "$run/activity/activity.tcl" "$case_dir/activity/activity.tcl"
  echo "$case_dir"
}

groups() {
  python3 scripts/power_groups.py "$@"
}

echo "case  the run as it is"
case_dir=$(copy_run good)
groups "$case_dir" > "$work_dir/good.log" 2>&1
expect "untouched run" $? 0 "^PASS" "$work_dir/good.log"

echo "case  power table missing"
case_dir=$(copy_run no_table)
rm "$case_dir/power/instances.tsv"
groups "$case_dir" > "$work_dir/no_table.log" 2>&1
expect "missing power table" $? 2 "^ERROR" "$work_dir/no_table.log"

echo "case  a power table line with a field missing"
case_dir=$(copy_run short_line)
rm "$case_dir/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 5000 { NF = 5 } { print }' "$run/power/instances.tsv" > "$case_dir/power/instances.tsv"
groups "$case_dir" > "$work_dir/short_line.log" 2>&1
expect "unparsed power line" $? 2 "^ERROR .*fields, wanted 6" "$work_dir/short_line.log"

echo "case  a power figure below zero by more than rounding"
case_dir=$(copy_run negative)
rm "$case_dir/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 5000 { $3 = -1e-6; $6 = $3 + $4 + $5 } { print }' "$run/power/instances.tsv" > "$case_dir/power/instances.tsv"
groups "$case_dir" > "$work_dir/negative.log" 2>&1
expect "negative power figure" $? 2 "^ERROR .*negative" "$work_dir/negative.log"

echo "case  a power figure that is not a number"
case_dir=$(copy_run not_number)
rm "$case_dir/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 7000 { $4 = "n/a" } { print }' "$run/power/instances.tsv" > "$case_dir/power/instances.tsv"
groups "$case_dir" > "$work_dir/not_number.log" 2>&1
expect "power figure not a number" $? 2 "^ERROR .*not a number" "$work_dir/not_number.log"

echo "case  an instance with power that the netlist does not hold"
case_dir=$(copy_run unknown_instance)
rm "$case_dir/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } $2 ~ /^AO32/ && !done { $1 = $1 "_renamed"; done = 1 } { print }' \
  "$run/power/instances.tsv" > "$case_dir/power/instances.tsv"
groups "$case_dir" > "$work_dir/unknown_instance.log" 2>&1
expect "instance the netlist lacks" $? 2 "^ERROR .*not in the netlist" "$work_dir/unknown_instance.log"

echo "case  a clock tree buffer turned into an AND gate"
case_dir=$(copy_run logic_on_clock)
rm "$case_dir/layout/final.v"
buffer=$(grep -m1 -oE '^ BUF[A-Za-z0-9_]+ clkbuf_[A-Za-z0-9_]+' "$run/layout/final.v" | awk '{print $2}')
sed -E "s/^ BUF[A-Za-z0-9_]+ $buffer /\ AND2x2_ASAP7_75t_L $buffer /" "$run/layout/final.v" > "$case_dir/layout/final.v"
groups "$case_dir" > "$work_dir/logic_on_clock.log" 2>&1
expect "logic on a clock net ($buffer)" $? 2 "^ERROR clock net .* neither a buffer" "$work_dir/logic_on_clock.log"

echo "case  netlist cut short"
case_dir=$(copy_run truncated)
rm "$case_dir/layout/final.v"
head -c 3000000 "$run/layout/final.v" > "$case_dir/layout/final.v"
groups "$case_dir" > "$work_dir/truncated.log" 2>&1
expect "truncated netlist" $? 2 "^ERROR" "$work_dir/truncated.log"

echo "case  one flop's internal power taken a thousand times, so the groups miss the sign-off's total"
case_dir=$(copy_run inflated)
rm "$case_dir/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t"; CONVFMT = "%.17g" } $2 ~ /^SDFH/ && !done { $3 = $3 * 1000; $6 = $3 + $4 + $5; done = 1 } { print }' \
  "$run/power/instances.tsv" > "$case_dir/power/instances.tsv"
groups "$case_dir" > "$work_dir/inflated.log" 2>&1
expect "total off the sign-off's" $? 1 "^FAIL  the groups add up" "$work_dir/inflated.log"

echo "case  no declared power for the SRAMs"
case_dir=$(copy_run no_macro_power)
printf '[power]\n' > "$case_dir/limits.toml"
groups "$case_dir" --config "$case_dir/limits.toml" > "$work_dir/no_macro_power.log" 2>&1
expect "SRAM power not declared" $? 2 "^ERROR the configuration declares no power" "$work_dir/no_macro_power.log"

echo "case  activity file with an unreadable line"
case_dir=$(copy_run bad_activity)
rm "$case_dir/activity/activity.tcl"
{ head -n 100 "$run/activity/activity.tcl"; echo 'set "::so::activity(clk_core)" {fast 0.5}'; } > "$case_dir/activity/activity.tcl"
groups "$case_dir" --activity > "$work_dir/bad_activity.log" 2>&1
expect "unreadable activity line" $? 2 "^ERROR .*cannot read" "$work_dir/bad_activity.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
