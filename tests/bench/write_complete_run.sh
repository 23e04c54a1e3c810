#!/usr/bin/env bash
# Run the write completion test once and judge the run
#
# usage: write_complete_run.sh LABEL EXPECT LOG COMMAND...
#   EXPECT pass: exit 0, "WRITE COMPLETE TEST PASS", 0 failures, every planned delay checked
#   and no ERROR line.
#   EXPECT fail: a non-zero exit, "WRITE COMPLETE TEST FAIL", the closing count printed (so the
#   run completed or its watchdog ended it) and at least one "write completion:" error, counted
#   by the bench, since the package prints only its first 40 errors.
# A run that cannot start is never as expected.
set -u

label=$1
expect=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
echo "running $label, log in $log"
start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.1f", e - s }')

closing=$(grep -E '^write complete test: [0-9]+ rounds, [0-9]+ delays checked, [0-9]+ failures$' "$log" | tail -1)
verdict=$(grep -E '^WRITE COMPLETE TEST (PASS|FAIL)$' "$log" | tail -1)
errors=$(grep -c '^ERROR' "$log")
completion_lines=$(grep -c '^ERROR .*write completion: ' "$log")
completion_errors=$(sed -n 's/^failures by kind: \([0-9][0-9]*\) write completion, .*/\1/p' "$log" | tail -1)
completion_errors=${completion_errors:-0}
counts=${closing#write complete test: }

# Show the delays measured
print_delays() {
  grep -E '^delays after a ' "$log" | sed 's/^/    /'
}

case $expect in
  pass)
    if [ $status -eq 0 ] && [ "$verdict" = "WRITE COMPLETE TEST PASS" ] && [ "$errors" -eq 0 ] \
       && echo "$closing" | grep -q ', 0 failures$'; then
      printf '%-30s PASS  %6s s  (%s)\n' "$label" "$seconds" "$counts"
      print_delays
      exit 0
    fi
    printf '%-30s FAIL  %6s s  exit %d, %s, see %s\n' "$label" "$seconds" "$status" "${verdict:-no verdict}" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    print_delays
    exit 1
    ;;
  fail)
    if [ $status -ne 0 ] && [ "$verdict" = "WRITE COMPLETE TEST FAIL" ] && [ -n "$closing" ] \
       && [ "$completion_errors" -ge 1 ] && [ "$completion_lines" -ge 1 ]; then
      printf '%-30s FAILS as required  %6s s  (%s, %d on the write completion)\n' "$label" "$seconds" "$counts" \
        "$completion_errors"
      grep '^ERROR .*write completion: ' "$log" | head -3 | sed 's/^/    /'
      print_delays
      exit 0
    fi
    printf '%-30s NOT CAUGHT  %6s s  exit %d, %s, %d errors, %d on the write completion, see %s\n' \
      "$label" "$seconds" "$status" "${verdict:-no verdict}" "$errors" "$completion_errors" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  *)
    echo "write_complete_run.sh: EXPECT must be pass or fail, not '$expect'"
    exit 1
    ;;
esac
