#!/usr/bin/env bash
# Run one reset test and judge the run
#
# usage: reset_run.sh TEST LABEL EXPECT LOG COMMAND...
#   TEST    race, stop or ready
#   EXPECT  pass, or fail for the reason that the test's self-test names
# Exits 0 when the run is as expected. A run that cannot start is never as expected.
set -u

test=$1
label=$2
expect=$3
log=$4
shift 4

case $test in
  race)  name="clock race test"; shown="rst_core_n" ;;
  stop)  name="reset stop test"; shown="rst_" ;;
  ready) name="reset ready test"; shown="." ;;
  *) echo "reset_run.sh: TEST must be race, stop or ready, not '$test'"; exit 1 ;;
esac
banner=$(echo "$name" | tr a-z A-Z)

mkdir -p "$(dirname "$log")"
echo "running the $name on $label"
start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.2f", e - s }')

closing=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
verdict=$(grep -E "^$banner (PASS|FAIL)$" "$log" | tail -1)
errors=$(grep -c '^ERROR' "$log")

# Find the failure that the self-test asks for
reason_found() {
  case $test in
    race)
      grep -q '^SUMMARY rst_core_n late flops none: [0-9]* cases, 0 failed$' "$log" \
        && grep -E '^SUMMARY rst_core_n late flops ' "$log" | grep -v ' none: ' | grep -qv ', 0 failed$' \
        && grep -q '^ERROR .*rst_core_n .*req_flush rose' "$log"
      ;;
    stop)
      grep -q '^SUMMARY rst_core_n: [0-9]* cases, 0 failed$' "$log" \
        && grep -q '^ERROR .*rst_h_n asserted .*read picked in core cycle' "$log" \
        && grep -q '^ERROR .*rst_dfi_n asserted .*host_cmd_ready high at the clk_h edge' "$log"
      ;;
    ready)
      grep -q '^ERROR .*handshake of .* while rst_h_n is low$' "$log" \
        && grep -q '^ERROR .*no write response after the release' "$log"
      ;;
  esac
}

case $expect in
  pass)
    if [ $status -eq 0 ] && [ "$verdict" = "$banner PASS" ] && [ "$errors" -eq 0 ] \
       && echo "$closing" | grep -q ', 0 failed$'; then
      printf '%-34s PASS  %6.2f s  (%s)\n' "$name, $label" "$seconds" "${closing#$name: }"
      exit 0
    fi
    printf '%-34s FAIL  %6.2f s  exit %d, %s, see %s\n' "$name, $label" "$seconds" "$status" "${verdict:-no verdict}" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  fail)
    if [ $status -ne 0 ] && [ "$verdict" = "$banner FAIL" ] && [ -n "$closing" ] && reason_found; then
      printf '%-34s FAILS as required  %6.2f s  (%s)\n' "$name, $label" "$seconds" "${closing#$name: }"
      grep -E '^ERROR|^SUMMARY' "$log" | grep -v ', 0 failed$' | grep -E "$shown" | head -8 | sed 's/^/    /'
      exit 0
    fi
    printf '%-34s NOT CAUGHT  %6.2f s  exit %d, %s, %d errors, see %s\n' "$name, $label" "$seconds" "$status" \
      "${verdict:-no verdict}" "$errors" "$log"
    grep '^ERROR' "$log" | head -5
    [ -n "$verdict" ] || tail -5 "$log"
    exit 1
    ;;
  *)
    echo "reset_run.sh: EXPECT must be pass or fail, not '$expect'"
    exit 1
    ;;
esac
