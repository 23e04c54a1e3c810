#!/usr/bin/env bash
# Run the aged wait test once and judge the run
#
# usage: aging_run.sh LABEL EXPECT LOG COMMAND...
#   EXPECT pass: exit 0, "AGING TEST PASS", 0 failures and no ERROR line.
#   EXPECT fail=KIND: a non-zero exit, "AGING TEST FAIL", the closing count printed (so the run
#   completed or its watchdog ended it) and at least one error of KIND, read_bound or fresh_read
#   (a "read bound:" or "fresh read:" error line).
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
counts=${closing#aging test: }

# Show the measured waits
print_waits() {
  grep -E '^case .*(waited|while the read waited)' "$log" | sed 's/^/    /'
}

# Name the error kind that a failing run must show
kind=""
case $expect in
  fail=read_bound) kind="read bound" ;;
  fail=fresh_read) kind="fresh read" ;;
esac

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
  fail=read_bound|fail=fresh_read)
    kind_lines=$(grep -c "^ERROR .*: $kind: " "$log")
    if [ $status -ne 0 ] && [ "$verdict" = "AGING TEST FAIL" ] && [ -n "$closing" ] && [ "$kind_lines" -ge 1 ]; then
      printf '%-26s FAILS as required  %6s s  (%s, %d on the %s)\n' "$label" "$seconds" "$counts" "$kind_lines" "$kind"
      grep "^ERROR .*: $kind: " "$log" | head -3 | sed 's/^/    /'
      print_waits
      exit 0
    fi
    printf '%-26s NOT CAUGHT  %6s s  exit %d, %s, %d errors, %d on the %s, see %s\n' \
      "$label" "$seconds" "$status" "${verdict:-no verdict}" "$errors" "$kind_lines" "$kind" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  *)
    echo "aging_run.sh: EXPECT must be pass, fail=read_bound or fail=fresh_read, not '$expect'"
    exit 1
    ;;
esac
