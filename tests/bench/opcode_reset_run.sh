#!/usr/bin/env bash
# Run the reserved-opcode reset test once in one simulator and judge the run
#
# usage: opcode_reset_run.sh LABEL EXPECT LOG COMMAND...
#   LABEL   printed with the verdict: the simulator and the variant
#   EXPECT  pass: exit 0, the closing count with 0 failed, "OPCODE RESET TEST PASS" and no
#           ERROR line
#           fail: the test must fail on OPCODE_ERROR_COUNT read after rst_h_n: a non-zero exit,
#           "OPCODE RESET TEST FAIL", the run completed (its closing count printed) and an
#           ERROR line for the counter read after rst_h_n
#   LOG     the simulator's output
# Exits 0 when the run is as expected, 1 when not (a run that cannot start is not as expected).
set -u

label=$1
expect=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.2f", e - s }')

closing=$(grep -E '^opcode reset test: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
verdict=$(grep -E '^OPCODE RESET TEST (PASS|FAIL)$' "$log" | tail -1)
errors=$(grep -c '^ERROR' "$log")
counter_miss=$(grep -c '^ERROR .*OPCODE_ERROR_COUNT after rst_h_n reads [0-9]*, expected 0$' "$log")

case $expect in
  pass)
    if [ $status -eq 0 ] && [ "$verdict" = "OPCODE RESET TEST PASS" ] && [ "$errors" -eq 0 ] \
       && echo "$closing" | grep -q ', 0 failed$'; then
      printf '%-16s PASS  %6.2f s  (%s)\n' "$label" "$seconds" "${closing#opcode reset test: }"
      exit 0
    fi
    printf '%-16s FAIL  %6.2f s  exit %d, %s, see %s\n' "$label" "$seconds" "$status" "${verdict:-no verdict}" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  fail)
    if [ $status -ne 0 ] && [ "$verdict" = "OPCODE RESET TEST FAIL" ] && [ -n "$closing" ] && [ "$counter_miss" -ge 1 ]; then
      printf '%-16s FAILS as required  %6.2f s  (%s)\n' "$label" "$seconds" "${closing#opcode reset test: }"
      grep '^ERROR' "$log" | sed 's/^/    /'
      exit 0
    fi
    printf '%-16s NOT CAUGHT  %6.2f s  exit %d, %s, %d errors, %d on the counter after rst_h_n, see %s\n' \
      "$label" "$seconds" "$status" "${verdict:-no verdict}" "$errors" "$counter_miss" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  *)
    echo "opcode_reset_run.sh: EXPECT must be pass or fail, not '$expect'"
    exit 1
    ;;
esac
