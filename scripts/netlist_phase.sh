#!/usr/bin/env bash
# Netlist clock phase run and its verdict
set -u

file_list=$1
sdf=$2
log=$3
shift 3

for name in PHASE_SDF_SIM PHASE_ZERO_SIM PHASE_SDF_FAULTS PHASE_TIMING_FAILS; do
  if [ -z "${!name:-}" ]; then
    echo "ERROR: $name is not given"
    exit 2
  fi
done
mkdir -p "$(dirname "$log")"

# Run with the routed delays, or with none
if [ "$sdf" = none ]; then
  echo "zero-delay run, log in $log"
  $PHASE_ZERO_SIM "$file_list" "$@" > "$log" 2>&1
  status=$?
else
  if [ ! -s "$sdf" ]; then
    echo "ERROR: no SDF file $sdf"
    exit 2
  fi
  echo "annotated run with $sdf, log in $log"
  $PHASE_SDF_SIM "$file_list" +sdf="$sdf" "$@" > "$log" 2>&1
  status=$?
fi
grep -E '^(delays|clk_core period|pulse|resets|clock |clk_(core|h|dfi) |observed|netlist clock phase|ERROR)' "$log"
faults=0

# Every SDF entry must find its cell and pin
if [ "$sdf" != none ] && grep -E -q "$PHASE_SDF_FAULTS" "$log"; then
  grep -E "$PHASE_SDF_FAULTS" "$log" | head -5
  echo "FAIL  the SDF file was not applied whole"
  faults=$((faults + 1))
fi

# Judge the timing checks of the divider gates and the phase counter from the first sync pulse on
# The other flops are left out. Before the pulse they settle from unknown values, and later the
# reset synchronizers see asynchronous releases, which they are built to take.
if [ "$sdf" != none ]; then
  from=$(sed -n 's/^timing checks judged from tick //p' "$log")
  if [ -z "$from" ]; then
    echo "FAIL  the testbench did not reach the first sync pulse"
    faults=$((faults + 1))
  else
    eval "$PHASE_TIMING_FAILS \"\$log\"" > "$log.checks"
    clock_unit='\.u_clocks\.(u_gate_(h|dfi)\.u_icg|phase_q)'
    judged=$(awk -v from="$from" '$1 >= from' "$log.checks" | grep -E -c "$clock_unit")
    others=$(grep -E -v -c "$clock_unit" "$log.checks")
    echo "timing checks: $judged failed at the divider gates and the phase counter after the first sync pulse, $others elsewhere (not judged)"
    if [ "$judged" -gt 0 ]; then
      awk -v from="$from" '$1 >= from' "$log.checks" | grep -E "$clock_unit" | head -5
      echo "FAIL  timing checks failed at the divider gates or the phase counter"
      faults=$((faults + 1))
    fi
  fi
fi

if [ $status -ne 0 ] || ! grep -q '^netlist clock phase: PASS' "$log"; then
  faults=$((faults + 1))
fi
[ $faults -eq 0 ]
