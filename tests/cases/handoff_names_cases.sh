#!/usr/bin/env bash
# Hand-off names on small sets
set -u

work_dir=$1
python=${KLAYOUT_PYTHON:-python3}
netlist=tests/cases/handoff_small.v
design=trieste_mps
macro=fakeram7_64x28
rm -rf "$work_dir" && mkdir -p "$work_dir"
passed=0
failed=0

expect() {
  local name=$1 status=$2 wanted=$3 pattern=$4 log=$5
  if [ "$status" -eq "$wanted" ] && grep -q -- "$pattern" "$log"; then
    echo "ok    $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "wrong $name: exit $status, wanted $wanted and '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

# Write a wide and a tall set as the layout tool writes them, with the
# files and libraries named by the level and the block by the design, then
# name each block as make handoff does
for set in wide:trieste_mps tall:trieste_mps_tall; do
  side=${set%%:*}
  name=${set#*:}
  echo "case  $side set named $name"
  python3 tests/cases/handoff_small_set.py $netlist "$work_dir/$side" --level "$name" || exit 2
  "$python" tests/cases/small_layout.py "$work_dir/$side/$name.gds" INVx1_ASAP7_75t_R $macro || exit 2
  python3 scripts/rename_views.py "$work_dir/$side" --level "$name" --name "$name" --design $design \
    > "$work_dir/rename_$side.log" 2>&1
  expect "$side text views" $? 0 "^views named $name: 10 passed, 0 failed" "$work_dir/rename_$side.log"
  # shellcheck disable=SC2086
  "$python" scripts/rename_gds.py "$work_dir/$side/$name.gds" --name "$name" --prefix "${name}_" \
    --kit-gds ${KIT_GDS:?KIT_GDS names the kit GDS} --keep $macro > "$work_dir/rename_gds_$side.log" 2>&1
  expect "$side GDS" $? 0 "^rename_gds: prefixed  *2$" "$work_dir/rename_gds_$side.log"

  # Find the name in every view
  missing=0
  for check in "$name.v:^module $name (" "$name.lef:^MACRO $name$" "$name.lef:^END $name$" \
    "${name}_slow.lib:cell ($name)" "${name}_shift_fast.lib:cell ($name)" "${name}_fast.spef:^\*DESIGN \"$name\"" \
    "${name}_shift.sdc:^current_design $name$"; do
    grep -q -- "${check#*:}" "$work_dir/$side/${check%%:*}" || { echo "      no '${check#*:}' in ${check%%:*}"; missing=1; }
  done
  expect "$side name in the text views" $missing 0 "." "$work_dir/rename_$side.log"
done

# A set whose abstract names another block is refused and left as written
echo "case  abstract of another block"
python3 tests/cases/handoff_small_set.py $netlist "$work_dir/other" --level trieste_mps_tall > /dev/null || exit 2
sed -i 's/\btrieste_mps\b/other_block/' "$work_dir/other/trieste_mps_tall.lef"
python3 scripts/rename_views.py "$work_dir/other" --level trieste_mps_tall --name trieste_mps_tall --design $design \
  > "$work_dir/rename_other.log" 2>&1
expect "abstract of another block refused" $? 1 "^ERROR: trieste_mps_tall.lef: 0 lines of /^(MACRO" \
  "$work_dir/rename_other.log"
grep -q "^module $design (" "$work_dir/other/trieste_mps_tall.v" && ! ls "$work_dir/other"/*.rename > /dev/null 2>&1
expect "refused set left as written" $? 0 "no view changed" "$work_dir/rename_other.log"

# Read the wide and the tall set under one top, then the tall set with the wide name
echo "case  two-block read"
KIT_GDS=$KIT_GDS SRAM_CELLS=$macro tests/cases/top_pair_cases.sh "$work_dir/wide" "$work_dir/tall" "$work_dir/pair" \
  > "$work_dir/pair.log" 2>&1
status=$?
sed 's/^/      /' "$work_dir/pair.log"
expect "two-block read and its shared-name case" $status 0 "^6 passed, 0 failed" "$work_dir/pair.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
