#!/usr/bin/env bash
# Floorplan check on bad inputs
set -u

placed_def=$1
work_dir=$2
mkdir -p "$work_dir"
failed=0

run_check() {
  DESIGN_DEF=$1 SYNTH_NETLIST=${SYNTH_NETLIST:-build/synth/trieste_mps.v} \
  PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} FLOW_CONFIG=${FLOW_CONFIG:-flow/config.mk} \
  PIN_ORDER=${PIN_ORDER:-flow/pin_order.txt} \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$2" 2>&1
}

expect() {
  local name=$1 status=$2 wanted=$3 pattern=$4 log=$5
  if [ "$status" -eq "$wanted" ] && grep -q -- "$pattern" "$log"; then
    echo "ok    $name (exit $status)"
  else
    echo "wrong $name: exit $status, wanted $wanted and '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

# Move the low write buffer 30 um east and turn it on its side
echo "case  moved and turned write buffer"
awk '$2 == "u_write_buffer.u_sram_low.u_macro" && $4 == "+" {
       $7 = $7 + 30000; $10 = "W"
     } { print }' "$placed_def" > "$work_dir/moved_macro.def"
if cmp -s "$placed_def" "$work_dir/moved_macro.def"; then
  echo "wrong moved and turned write buffer: the macro was not found in $placed_def"
  failed=$((failed + 1))
else
  run_check "$work_dir/moved_macro.def" "$work_dir/moved_macro.log"
  status=$?
  expect "moved and turned write buffer" $status 1 "FAIL  u_write_buffer pair in north-west corner" "$work_dir/moved_macro.log"
  expect "turned write buffer is not upright" $status 1 "FAIL  64x256 upright" "$work_dir/moved_macro.log"
fi

# Swap two neighbouring host command pins on the south edge
echo "case  two pins swapped"
if python3 tests/cases/swap_pins.py "$placed_def" "$work_dir/swapped_pins.def" 'host_cmd[0]' 'host_cmd[1]'; then
  run_check "$work_dir/swapped_pins.def" "$work_dir/swapped_pins.log"
  expect "two pins swapped" $? 1 "FAIL  pin order of pin_order.txt .*bottom edge" "$work_dir/swapped_pins.log"
else
  echo "wrong two pins swapped: the copy could not be made"
  failed=$((failed + 1))
fi

# Move a media data pin from the north edge to the south edge, in a host pin's place
echo "case  media pin on the south edge"
if python3 tests/cases/swap_pins.py "$placed_def" "$work_dir/moved_pin.def" 'media_wrdata[0]' 'host_wdata[0]'; then
  run_check "$work_dir/moved_pin.def" "$work_dir/moved_pin.log"
  expect "media pin on the south edge" $? 1 "FAIL  pin sides by interface .*media_wrdata\[0\] on bottom" "$work_dir/moved_pin.log"
else
  echo "wrong media pin on the south edge: the copy could not be made"
  failed=$((failed + 1))
fi

# Leave out the design
echo "case  missing design"
run_check "$work_dir/no_such.def" "$work_dir/missing.log"
expect "missing design" $? 2 "ERROR" "$work_dir/missing.log"

# Cut the file short
echo "case  truncated design"
head -c 20000 "$placed_def" > "$work_dir/truncated.def"
run_check "$work_dir/truncated.def" "$work_dir/truncated.log"
status=$?
if [ $status -ne 0 ]; then
  echo "ok    truncated design (exit $status)"
else
  echo "wrong truncated design: passed"
  failed=$((failed + 1))
fi

passed=$((6 - failed))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
