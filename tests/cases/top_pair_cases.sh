#!/usr/bin/env bash
# Two-block read on good and bad pairs
set -u

wide_dir=$1
tall_dir=$2
work_dir=$3
python=${KLAYOUT_PYTHON:-python3}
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

wide_level=$(basename "$(ls "$wide_dir"/*.lef)" .lef)
tall_level=$(basename "$(ls "$tall_dir"/*.lef)" .lef)
wide_name=$(sed -n 's/^module \([^ (]*\).*/\1/p' "$wide_dir/$wide_level.v" | head -n 1)
tall_name=$(sed -n 's/^module \([^ (]*\).*/\1/p' "$tall_dir/$tall_level.v" | head -n 1)
echo "sets  $wide_level ($wide_name) and $tall_level ($tall_name)"

# Read the pair as given
echo "case  the pair as given"
scripts/top_pair.sh "$wide_dir" "$tall_dir" "$work_dir/given" > "$work_dir/given.log" 2>&1
expect "pair as given" $? 0 "^top pair: 3 passed, 0 failed" "$work_dir/given.log"

# Give the tall set the wide block's name in every view, as a set that
# missed the rename would carry it
echo "case  tall set named $wide_name"
shared=$work_dir/shared_name
rm -rf "$shared" && mkdir -p "$shared"
for file in "$tall_dir/$tall_level".* "$tall_dir/${tall_level}"_*; do
  case $file in
    *.v|*.lef|*.lib|*.sdc|*.gds) cp "$file" "$shared/" ;;
    *.spef) { head -n 20 "$file"; } > "$shared/$(basename "$file")" ;;
    *) ln -s "$(realpath "$file")" "$shared/" ;;
  esac
done
python3 scripts/rename_views.py "$shared" --level "$tall_level" --design "$tall_name" --name "$wide_name" \
  > "$work_dir/shared_rename.log" 2>&1 || { cat "$work_dir/shared_rename.log"; exit 2; }
# shellcheck disable=SC2086
"$python" scripts/rename_gds.py "$shared/$tall_level.gds" --name "$wide_name" --prefix "${wide_name}_" \
  --kit-gds ${KIT_GDS:?KIT_GDS names the kit GDS} --keep ${SRAM_CELLS:?SRAM_CELLS names the macros} \
  >> "$work_dir/shared_rename.log" 2>&1 || { cat "$work_dir/shared_rename.log"; exit 2; }
scripts/top_pair.sh "$wide_dir" "$shared" "$work_dir/shared" > "$work_dir/shared.log" 2>&1
expect "shared name, whole read" $? 1 "^top pair: 0 passed, 3 failed" "$work_dir/shared.log"
expect "shared name, LEF" 0 0 "^FAIL  LEF macro $wide_name is defined by 2 abstracts" "$work_dir/shared.log"
expect "shared name, Liberty" 0 0 "^FAIL  Liberty cell $wide_name is in 8 libraries" "$work_dir/shared.log"
expect "shared name, netlists" 0 0 "^FAIL  both netlists name the block $wide_name" "$work_dir/shared/netlists.log"
expect "shared name, GDS" 0 0 "^FAIL  cell $wide_name is defined by both blocks" "$work_dir/shared.log"
grep '^FAIL' "$work_dir/shared.log" | sort -u | head -8

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
