#!/usr/bin/env bash
# Divider pulse checker of the testbench on a pulse out of phase
set -u

bench=$1
work_dir=$2
mkdir -p "$work_dir"
log=$work_dir/div_sync_out_of_phase.log

if [ ! -x "$bench" ]; then
  echo "ERROR: no built testbench at $bench"
  exit 2
fi

# Pulse in phase 3 between two reads, then in phase 1 with the resets released
echo "case  div_sync in phase 3, then in phase 1"
"$bench" +selftest=div_sync_out_of_phase +period_ns=1.111 > "$log" 2>&1
status=$?
grep -E 'self-test|div_sync|^ERROR' "$log"

refused=$(grep -c '^ERROR .*div_sync pulsed in counter phase 1 while a domain is out of reset' "$log")
errors=$(grep -c '^ERROR' "$log")
if [ $status -ne 0 ] && grep -q 'self-test: the pulse in phase 3 passed' "$log" \
   && [ "$refused" -eq 1 ] && [ "$errors" -eq 1 ] && ! grep -q 'was not refused' "$log"; then
  echo "ok    the pulse in phase 3 passed and the pulse in phase 1 was refused (exit $status)"
  echo "1 passed, 0 failed"
else
  echo "wrong div_sync pulses: exit $status, $refused refusals of the phase 1 pulse, $errors errors; see $log"
  echo "0 passed, 1 failed"
  exit 1
fi
