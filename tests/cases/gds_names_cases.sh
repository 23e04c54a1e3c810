#!/usr/bin/env bash
# GDS renaming, XOR and merge on small layouts
set -u

work_dir=$1
python=${KLAYOUT_PYTHON:-python3}
kit_cell=INVx1_ASAP7_75t_R
macro=fakeram7_64x28
mkdir -p "$work_dir"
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

# Write the signed-off layout and rename a wide and a tall copy
"$python" tests/cases/small_layout.py "$work_dir/final.gds" $kit_cell $macro || exit 2
for name in trieste_mps trieste_mps_tall; do
  "$python" scripts/rename_gds.py "$work_dir/final.gds" --out "$work_dir/$name.gds" --name $name --prefix ${name}_ \
    --keep $kit_cell $macro > "$work_dir/rename_$name.log" 2>&1
  expect "rename to $name" $? 0 "^rename_gds: prefixed  *2$" "$work_dir/rename_$name.log"
done

# Compare the tall copy with the layout
echo "case  renamed copy"
"$python" scripts/gds_xor.py "$work_dir/final.gds" "$work_dir/trieste_mps_tall.gds" > "$work_dir/xor.log" 2>&1
expect "XOR of the renamed copy" $? 0 "^gds_xor: PASS" "$work_dir/xor.log"

echo "case  one wire moved, one removed"
"$python" tests/cases/edit_gds.py "$work_dir/trieste_mps_tall.gds" "$work_dir/moved.gds" --layer 20/0 --move 0.1 || exit 2
"$python" scripts/gds_xor.py "$work_dir/final.gds" "$work_dir/moved.gds" > "$work_dir/moved.log" 2>&1
expect "XOR with a wire moved" $? 1 "^ *20/0  *2 " "$work_dir/moved.log"
"$python" tests/cases/edit_gds.py "$work_dir/trieste_mps_tall.gds" "$work_dir/removed.gds" --layer 20/0 --remove || exit 2
"$python" scripts/gds_xor.py "$work_dir/final.gds" "$work_dir/removed.gds" > "$work_dir/removed.log" 2>&1
expect "XOR with a wire removed" $? 1 "^ *20/0  *1 " "$work_dir/removed.log"

# Merge the wide and the tall copy, then two copies that share the name
echo "case  merge of the wide and the tall copy"
"$python" scripts/pair_gds.py --wide "$work_dir/trieste_mps.gds" --tall "$work_dir/trieste_mps_tall.gds" \
  --keep $kit_cell $macro --out "$work_dir/pair.gds" > "$work_dir/pair.log" 2>&1
expect "merge of distinct names" $? 0 "^ok    the merge has 9 cells" "$work_dir/pair.log"

echo "case  merge of a renamed and an unrenamed copy"
"$python" scripts/pair_gds.py --wide "$work_dir/trieste_mps.gds" --tall "$work_dir/final.gds" \
  --keep $kit_cell $macro --out "$work_dir/shared.gds" > "$work_dir/shared.log" 2>&1
expect "merge of a shared top name" $? 1 "^FAIL  cell trieste_mps is defined by both blocks" "$work_dir/shared.log"

echo "case  merge of two copies with a different kit cell"
"$python" tests/cases/edit_gds.py "$work_dir/trieste_mps_tall.gds" "$work_dir/kit_edit.gds" --layer 19/0 --move 0.05 \
  --cell $kit_cell || exit 2
"$python" scripts/pair_gds.py --wide "$work_dir/trieste_mps.gds" --tall "$work_dir/kit_edit.gds" \
  --keep $kit_cell $macro --out "$work_dir/kit_edit_pair.gds" > "$work_dir/kit_edit.log" 2>&1
expect "merge of two kit cell definitions" $? 1 "^FAIL  cell $kit_cell has two different definitions" "$work_dir/kit_edit.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
