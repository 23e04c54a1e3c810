#!/usr/bin/env bash
# Layout XOR on edited copies
set -u

reference=$1
candidate=$2
work_dir=$3
layer=${XOR_LAYER:-30/0}
python=${KLAYOUT_PYTHON:-python3}
mkdir -p "$work_dir"
passed=0
failed=0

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

# Compare the candidate as it is
echo "case  candidate as given"
"$python" scripts/gds_xor.py "$reference" "$candidate" --threads 4 > "$work_dir/given.log" 2>&1
expect "candidate as given" $? 0 "^gds_xor: PASS" "$work_dir/given.log"

# Move one shape of the top cell by 0.1 um
echo "case  one shape on $layer moved"
"$python" tests/cases/edit_gds.py "$candidate" "$work_dir/moved.gds" --layer "$layer" --move 0.1
"$python" scripts/gds_xor.py "$reference" "$work_dir/moved.gds" --threads 4 > "$work_dir/moved.log" 2>&1
expect "one shape moved" $? 1 "^ *${layer%/*}/${layer#*/} *[1-9]" "$work_dir/moved.log"
grep -A1 "^ *${layer%/*}/${layer#*/} *[1-9]" "$work_dir/moved.log"

# Remove one shape of the top cell
echo "case  one shape on $layer removed"
"$python" tests/cases/edit_gds.py "$candidate" "$work_dir/removed.gds" --layer "$layer" --remove
"$python" scripts/gds_xor.py "$reference" "$work_dir/removed.gds" --threads 4 > "$work_dir/removed.log" 2>&1
expect "one shape removed" $? 1 "^ *${layer%/*}/${layer#*/} *[1-9]" "$work_dir/removed.log"
grep -A1 "^ *${layer%/*}/${layer#*/} *[1-9]" "$work_dir/removed.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
