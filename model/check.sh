#!/bin/sh
# Run one model verifier and judge its result

expect=$1
name=$2
verifier=$3
limit=$4
log=$verifier.log

if [ ! -x "$verifier" ]; then
  echo "$name: FAILED, verifier $verifier is missing"
  exit 1
fi

echo "$name: running, time limit $limit s"
start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "$name: FAILED, exceeded the time limit of $limit s (log in $log)"
  exit 1
fi

# state count and verdict from the verifier's closing lines
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
if [ -z "$states" ]; then
  echo "$name: FAILED, no state count in $log (exit status $status)"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
  verdict=pass
elif [ "$status" -ne 0 ] && grep -q "error(s) found" "$log"; then
  verdict=fail
else
  echo "$name: FAILED, unexpected verifier output (exit status $status, log in $log)"
  exit 1
fi

# first error the verifier reports
message=$(sed -n '/error trace for the error/{n;n;p;q;}' "$log" | sed 's/^[[:space:]]*//')
if [ -z "$message" ]; then
  message=$(grep -m 1 -E 'not hit|violated' "$log" | sed 's/^[[:space:]]*//')
fi

if [ "$expect" = pass ]; then
  if [ "$verdict" = pass ]; then
    echo "$name: passed, $states states in $seconds s"
    exit 0
  fi
  echo "$name: FAILED, $message ($states states in $seconds s, log in $log)"
  exit 1
fi

if [ "$verdict" = fail ]; then
  echo "$name: failed as intended, $message ($states states in $seconds s)"
  exit 0
fi
echo "$name: FAILED, the broken variant passed ($states states in $seconds s)"
exit 1
