#!/usr/bin/env bash
# Unit placement report on a small layout and on broken copies of it
set -u

work_dir=$1
mkdir -p "$work_dir"
cases=tests/cases
good_def=$cases/unit_placement_small.def
lef=$cases/unit_placement_small.lef
failed=0
passed=0

run() {
  local name=$1 def=$2
  shift 2
  python3 scripts/unit_placement.py "$def" --lef "$lef" --detail u_a "$@" > "$work_dir/$name.log" 2>&1
}

expect() {
  local name=$1 status=$2 wanted=$3 pattern=$4
  if [ "$status" -eq "$wanted" ] && grep -q -F -- "$pattern" "$work_dir/$name.log"; then
    echo "ok    $name (exit $status): ${pattern:0:60}"
    passed=$((passed + 1))
  else
    echo "wrong $name: exit $status, wanted $wanted and '$pattern'; see $work_dir/$name.log"
    failed=$((failed + 1))
  fi
}

# Check the figures of the small layout
echo "case  small layout"
run small "$good_def" --macros 1 --json "$work_dir/small.json"
status=$?
for line in \
  "u_a                     4      2    6.8    4.0     4.0-9.5       3.5-5.5        0    0    0    0    0    0  100    0    0" \
  "u_b                     3      2   30.8   15.2    28.5-33.0     14.5-15.5       0    0  100    0    0    0    0    0    0" \
  "u_ram                      RAM                18.0   12.0 N" \
  "u_a                     0      0      1      0     0.0    4.0    16.3   10.4         2" \
  "u_b                     1      0      0      0    31.0   20.0    18.6   12.0         2" \
  "u_a                        pins west 1, u_b 1, u_ram 1" \
  "u_ram                      u_a 1, u_b 1" \
  "  r_q                             4    6.8    4.0     4.0-9.5       3.5-5.5     pins west 1, u_b 1, u_ram 1"; do
  expect small $status 0 "$line"
done
python3 -c "import json, sys; data = json.load(open(sys.argv[1])); print('cells', data['cells'], 'spares', data['units']['spare cells']['cells'], 'weights', len(data['weights']))" \
  "$work_dir/small.json" > "$work_dir/small_json.log" 2>&1
expect small_json $? 0 "cells 8 spares 1 weights 5"

# Break a copy of the layout and expect the report to refuse it
bad_case() {
  local name=$1 pattern=$2 edit=$3
  echo "case  $name"
  sed -e "$edit" "$good_def" > "$work_dir/$name.def"
  if cmp -s "$good_def" "$work_dir/$name.def"; then
    echo "wrong $name: the edit changed nothing"
    failed=$((failed + 1))
    return
  fi
  run "$name" "$work_dir/$name.def" --macros 1
  expect "$name" $? 2 "$pattern"
}

bad_case cut_short "the file is cut short" '/^END DESIGN/d'
bad_case unplaced_cell "component _003_ is not placed" 's/- _003_ INV + PLACED ( 9000 5000 ) FS/- _003_ INV + UNPLACED/'
bad_case unknown_instance "names instance _009_" 's/( _001_ Y ) ( _003_ A )/( _001_ Y ) ( _009_ A )/'
bad_case component_count "COMPONENTS declares 11 items and holds 10" 's/^COMPONENTS 10 ;/COMPONENTS 11 ;/'
bad_case unknown_master "no LEF for master NAND2" 's/- _002_ INV/- _002_ NAND2/'
bad_case broken_member "cannot read net n2" 's/( _001_ Y ) ( _003_ A )/( _001_ Y ) ( _003_ )/'
bad_case unplaced_pin "pin out_b has no net or no place" 's/+ FIXED ( 31000 19958 ) N/+ UNPLACED/'
bad_case no_rows "no core" '/^ROW /d'

# Ask for more macros than the layout holds
echo "case  macro count"
run macro_count "$good_def" --macros 8
expect macro_count $? 2 "1 macros, not 8"

# Read a layout that does not exist
echo "case  missing DEF"
run missing "$work_dir/no_such.def"
expect missing $? 2 "is missing"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
