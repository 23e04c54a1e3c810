#!/usr/bin/env bash
# Turned pin order check on bad inputs
set -u

work_dir=$1
mkdir -p "$work_dir"
failed=0

expect() {
  local name=$1 status=$2 wanted=$3 pattern=$4 log=$5
  if [ "$status" -eq "$wanted" ] && grep -q -- "$pattern" "$log"; then
    echo "ok    $name (exit $status)"
  else
    echo "wrong $name: exit $status, wanted $wanted and '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

# The committed order passes
echo "case  committed order"
python3 flow/turn_pin_order.py flow/pin_order.txt --check flow/pin_order_tall.txt > "$work_dir/committed.log" 2>&1
expect "committed order" $? 0 "PASS" "$work_dir/committed.log"

# Swap two neighbouring pins of the east edge
echo "case  two east pins swapped"
awk '/^right / && !done { if (held == "") { held = $0; next } print; print held; done = 1; next } { print }' \
  flow/pin_order_tall.txt > "$work_dir/swapped.txt"
python3 flow/turn_pin_order.py flow/pin_order.txt --check "$work_dir/swapped.txt" > "$work_dir/swapped.log" 2>&1
expect "two east pins swapped" $? 1 "FAIL .*right edge differs .* place 1 " "$work_dir/swapped.log"

# Move a pin of the north edge to the west edge
echo "case  north pin on the west edge"
sed '0,/^top /s/^top /left /' flow/pin_order_tall.txt > "$work_dir/moved.txt"
python3 flow/turn_pin_order.py flow/pin_order.txt --check "$work_dir/moved.txt" > "$work_dir/moved.log" 2>&1
expect "north pin on the west edge" $? 1 "FAIL" "$work_dir/moved.log"

# Feed a wide order with a broken line
echo "case  broken wide order"
{ cat flow/pin_order.txt; echo "middle clk_core"; } > "$work_dir/broken_wide.txt"
python3 flow/turn_pin_order.py "$work_dir/broken_wide.txt" --check flow/pin_order_tall.txt > "$work_dir/broken.log" 2>&1
expect "broken wide order" $? 1 "ERROR" "$work_dir/broken.log"

passed=$((4 - failed))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
