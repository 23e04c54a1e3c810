#!/usr/bin/env bash
# Floorplan check of the tall outline on bad inputs
set -u

placed_def=$1
work_dir=$2
mkdir -p "$work_dir"
failed=0

run_check() {
  OUTLINE=tall DESIGN_DEF=$1 SYNTH_NETLIST=${SYNTH_NETLIST:-build/synth/trieste_mps.v} \
  PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} FLOW_CONFIG=${FLOW_CONFIG:-flow/config.mk} \
  PIN_ORDER=${PIN_ORDER:-flow/pin_order_tall.txt} \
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

# The unchanged layout passes
echo "case  unchanged tall layout"
run_check "$placed_def" "$work_dir/unchanged.log"
expect "unchanged tall layout" $? 0 "PASS  pin sides by interface" "$work_dir/unchanged.log"

# Move a media data pin from the east edge to the west edge, in a host pin's place
echo "case  media pin on the west edge"
if python3 tests/cases/swap_pins.py "$placed_def" "$work_dir/moved_pin.def" 'media_wrdata[0]' 'host_wdata[0]'; then
  run_check "$work_dir/moved_pin.def" "$work_dir/moved_pin.log"
  status=$?
  expect "media pin on the west edge" $status 1 "FAIL  pin sides by interface .*media_wrdata\[0\] on left" "$work_dir/moved_pin.log"
  expect "media pin out of the turned order" $status 1 "FAIL  pin order of pin_order_tall.txt" "$work_dir/moved_pin.log"
else
  echo "wrong media pin on the west edge: the copy could not be made"
  failed=$((failed + 1))
fi

# Check the wide outline's rules on the tall layout
echo "case  tall layout under the wide rules"
OUTLINE=wide DESIGN_DEF=$placed_def SYNTH_NETLIST=${SYNTH_NETLIST:-build/synth/trieste_mps.v} \
  PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} FLOW_CONFIG=${FLOW_CONFIG:-flow/config.mk} \
  PIN_ORDER=flow/pin_order.txt openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work_dir/wide_rules.log" 2>&1
expect "tall layout under the wide rules" $? 1 "FAIL  core aspect 2:1" "$work_dir/wide_rules.log"

# Leave out the design
echo "case  missing design"
run_check "$work_dir/no_such.def" "$work_dir/missing.log"
expect "missing design" $? 2 "ERROR" "$work_dir/missing.log"

passed=$((5 - failed))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
