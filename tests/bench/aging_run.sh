#!/usr/bin/env bash
# Run the aged wait test once and judge the run
#
# usage: aging_run.sh LABEL EXPECT LOG COMMAND...
#   EXPECT pass: exit 0, "AGING TEST PASS", 0 failures and no ERROR line.
#   EXPECT fail: a non-zero exit, "AGING TEST FAIL", the closing count printed (so the run
#   completed or its watchdog ended it) and at least one "read bound:" error.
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

closing=$(grep -E '^aging test: [0-9]+ waits checked, [0-9]+ failures$' "$log" | tail -1)
verdict=$(grep -E '^AGING TEST (PASS|FAIL)$' "$log" | tail -1)
errors=$(grep -c '^ERROR' "$log")
read_lines=$(grep -c '^ERROR .*: read bound: ' "$log")
counts=${closing#aging test: }

# Show the measured waits
print_waits() {
  grep -E '^case .*(waited|while the read waited)' "$log" | sed 's/^/    /'
}

case $expect in
  pass)
    if [ $status -eq 0 ] && [ "$verdict" = "AGING TEST PASS" ] && [ "$errors" -eq 0 ] \
       && echo "$closing" | grep -q ', 0 failures$'; then
      printf '%-26s PASS  %6s s  (%s)\n' "$label" "$seconds" "$counts"
      print_waits
      exit 0
    fi
    printf '%-26s FAIL  %6s s  exit %d, %s, see %s\n' "$label" "$seconds" "$status" "${verdict:-no verdict}" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    print_waits
    exit 1
    ;;
  fail)
    if [ $status -ne 0 ] && [ "$verdict" = "AGING TEST FAIL" ] && [ -n "$closing" ] && [ "$read_lines" -ge 1 ]; then
      printf '%-26s FAILS as required  %6s s  (%s, %d on the read bound)\n' "$label" "$seconds" "$counts" "$read_lines"
      grep '^ERROR .*: read bound: ' "$log" | head -3 | sed 's/^/    /'
      print_waits
      exit 0
    fi
    printf '%-26s NOT CAUGHT  %6s s  exit %d, %s, %d errors, %d on the read bound, see %s\n' \
      "$label" "$seconds" "$status" "${verdict:-no verdict}" "$errors" "$read_lines" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  *)
    echo "aging_run.sh: EXPECT must be pass or fail, not '$expect'"
    exit 1
    ;;
esac
