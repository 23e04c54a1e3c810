#!/usr/bin/env bash
# Run the oldest-eligible pick test once and judge the run
#
# usage: pick_order_run.sh LABEL EXPECT LOG COMMAND...
#   EXPECT pass: exit 0, "PICK ORDER TEST PASS", 0 failures and no ERROR line.
#   EXPECT fail: a non-zero exit, "PICK ORDER TEST FAIL", the closing count printed (so the
#   run completed or its watchdog ended it) and at least one "pick order:" error, counted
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

closing=$(grep -E '^pick order test: [0-9]+ picks checked, [0-9]+ picks unchecked, [0-9]+ failures$' "$log" | tail -1)
verdict=$(grep -E '^PICK ORDER TEST (PASS|FAIL)$' "$log" | tail -1)
errors=$(grep -c '^ERROR' "$log")
order_lines=$(grep -c '^ERROR .*: pick order: ' "$log")
order_errors=$(sed -n 's/^failures by kind: \([0-9][0-9]*\) pick order, .*/\1/p' "$log" | tail -1)
order_errors=${order_errors:-0}
counts=${closing#pick order test: }

case $expect in
  pass)
    if [ $status -eq 0 ] && [ "$verdict" = "PICK ORDER TEST PASS" ] && [ "$errors" -eq 0 ] \
       && echo "$closing" | grep -q ', 0 failures$'; then
      printf '%-28s PASS  %6s s  (%s)\n' "$label" "$seconds" "$counts"
      exit 0
    fi
    printf '%-28s FAIL  %6s s  exit %d, %s, see %s\n' "$label" "$seconds" "$status" "${verdict:-no verdict}" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  fail)
    if [ $status -ne 0 ] && [ "$verdict" = "PICK ORDER TEST FAIL" ] && [ -n "$closing" ] && [ "$order_errors" -ge 1 ] \
       && [ "$order_lines" -ge 1 ]; then
      printf '%-28s FAILS as required  %6s s  (%s, %d on the pick order)\n' "$label" "$seconds" "$counts" "$order_errors"
      grep '^ERROR .*: pick order: ' "$log" | head -3 | sed 's/^/    /'
      exit 0
    fi
    printf '%-28s NOT CAUGHT  %6s s  exit %d, %s, %d errors, %d on the pick order, see %s\n' \
      "$label" "$seconds" "$status" "${verdict:-no verdict}" "$errors" "$order_errors" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  *)
    echo "pick_order_run.sh: EXPECT must be pass or fail, not '$expect'"
    exit 1
    ;;
esac
