#!/usr/bin/env bash
# Spare check on bad inputs
set -u

layout_def=$1
work_dir=$2
shift 2
lefs=("$@")
mkdir -p "$work_dir"
# The plan of the flow's settings: --clusters N --reach-um R
read -r -a plan <<< "${SPARE_PLAN:?give the plan as SPARE_PLAN}"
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

# Edit a copy of the layout and run the check on it
bad_case() {
  local name=$1 pattern=$2
  shift 2
  echo "case  $name"
  if ! python3 tests/cases/spare_def_edit.py "$layout_def" "$work_dir/$name.def" "$@" > "$work_dir/$name.edit.log" 2>&1; then
    cat "$work_dir/$name.edit.log"
    echo "wrong $name: the copy could not be edited"
    failed=$((failed + 1))
    return
  fi
  python3 scripts/spare_check.py "$work_dir/$name.def" --lef "${lefs[@]}" "${plan[@]}" > "$work_dir/$name.log" 2>&1
  expect "$name" $? 1 "$pattern" "$work_dir/$name.log"
  grep -E '^(FAIL|      )' "$work_dir/$name.log" | head -4
}

bad_case cut_input "^FAIL  spare inputs tied or driven" cut-input r2c0
bad_case dead_tie "^FAIL  spare inputs tied or driven" dead-tie r2c0
bad_case loaded_output "^FAIL  spare outputs open" load-output r2c0
bad_case missing_ao22 "^FAIL  spares by kind" remove-kind r2c0 --kind ao22
bad_case missing_flop "^FAIL  clusters" remove-kind r1c3 --kind flop
bad_case north_removed "^FAIL  reach of the spares" remove-clusters 'r[34]c[0-9]+'

# Hold the layout as it is to a plan of one cluster more than it has
echo "case  plan of one cluster more"
clusters=$(grep -o -E 'spare_r[0-9]+c[0-9]+_tielo_0 ' "$layout_def" | sort -u | wc -l)
python3 scripts/spare_check.py "$layout_def" --lef "${lefs[@]}" --clusters $((clusters + 1)) "${plan[@]:2:2}" \
  > "$work_dir/plan_more.log" 2>&1
expect "plan of one cluster more than the $clusters laid" $? 1 "^FAIL  clusters" "$work_dir/plan_more.log"

# Give no plan
echo "case  no plan"
python3 scripts/spare_check.py "$layout_def" --lef "${lefs[@]}" > "$work_dir/no_plan.log" 2>&1
expect "no plan" $? 2 "required: --clusters, --reach-um" "$work_dir/no_plan.log"

# Cut the layout short
echo "case  truncated DEF"
head -c 5000000 "$layout_def" > "$work_dir/truncated.def"
python3 scripts/spare_check.py "$work_dir/truncated.def" --lef "${lefs[@]}" "${plan[@]}" > "$work_dir/truncated.log" 2>&1
expect "truncated DEF" $? 2 "ERROR" "$work_dir/truncated.log"

# Read a layout that does not exist
echo "case  missing DEF"
python3 scripts/spare_check.py "$work_dir/no_such.def" --lef "${lefs[@]}" "${plan[@]}" > "$work_dir/missing.log" 2>&1
expect "missing DEF" $? 2 "ERROR" "$work_dir/missing.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
