#!/usr/bin/env bash
# Four-state check without the divider pulse
set -u

file_list=$1
work_dir=$2
mkdir -p "$work_dir"

if [ -z "${XCHECK_SIM:-}" ]; then
  echo "ERROR: XCHECK_SIM is not given"
  exit 2
fi

# Release the resets without a div_sync pulse, so the divided clocks stay unknown
echo "case  resets released without div_sync"
$XCHECK_SIM "$file_list" +no_div_sync > "$work_dir/no_div_sync.log" 2>&1
status=$?
grep -E 'FAIL|^xcheck' "$work_dir/no_div_sync.log"
if [ $status -eq 1 ] && grep -q '^FAIL  the reset did not end' "$work_dir/no_div_sync.log" \
   && grep -qE '^[a-z_]+ +never +FAIL' "$work_dir/no_div_sync.log"; then
  echo "ok    no div_sync pulse (exit $status)"
  echo "1 passed, 0 failed"
else
  echo "wrong no div_sync pulse: exit $status; see $work_dir/no_div_sync.log"
  echo "0 passed, 1 failed"
  exit 1
fi
