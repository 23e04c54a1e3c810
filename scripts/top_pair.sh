#!/usr/bin/env bash
# Wide and tall block under one top
set -u

wide_dir=$1
tall_dir=$2
work_dir=$3
script_dir=$(cd "$(dirname "$0")" && pwd)
python=${KLAYOUT_PYTHON:-python3}
mkdir -p "$work_dir"
passed=0
failed=0

# Take each set's level from its one LEF
level_of() {
  local lefs=("$1"/*.lef)
  if [ ${#lefs[@]} -ne 1 ] || [ ! -s "${lefs[0]}" ]; then
    echo "ERROR: wanted one LEF in $1, found ${#lefs[@]}" >&2
    return 1
  fi
  basename "${lefs[0]}" .lef
}
wide_level=$(level_of "$wide_dir") || exit 1
tall_level=$(level_of "$tall_dir") || exit 1
echo "top pair: wide set $wide_level in $wide_dir, tall set $tall_level in $tall_dir"

# Record one part's result
count() {
  local name=$1 status=$2 log=$3
  grep -E '^(ok|FAIL|ERROR)' "$log"
  if [ "$status" -eq 0 ]; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "fail  $name (exit $status), log in $log"
    failed=$((failed + 1))
  fi
}

# Write the top
python3 "$script_dir/pair_top.py" --wide "$wide_dir/$wide_level.v" --tall "$tall_dir/$tall_level.v" \
  --out "$work_dir/pair_top.v" > "$work_dir/pair_top.log" 2>&1
status=$?
cat "$work_dir/pair_top.log"
if [ $status -ne 0 ]; then
  echo "top pair: no top written"
  echo "top pair: 0 passed, 1 failed"
  exit 1
fi

# Read the views and the netlists under the top
for step in views netlists; do
  echo "top pair: $step"
  PAIR_STEP=$step PAIR_TOP="$work_dir/pair_top.v" WIDE_DIR="$wide_dir" WIDE_LEVEL="$wide_level" \
    TALL_DIR="$tall_dir" TALL_LEVEL="$tall_level" PLATFORM_DIR=${PLATFORM_DIR:?PLATFORM_DIR names the kit} \
    openroad -no_init -no_splash -threads 2 -exit "$script_dir/pair_read.tcl" > "$work_dir/$step.log" 2>&1
  count "$step" $? "$work_dir/$step.log"
done

# Merge the GDS
echo "top pair: GDS merge"
# shellcheck disable=SC2086
"$python" "$script_dir/pair_gds.py" --wide "$wide_dir/$wide_level.gds" --tall "$tall_dir/$tall_level.gds" \
  --kit-gds ${KIT_GDS:?KIT_GDS names the kit GDS} --keep ${SRAM_CELLS:?SRAM_CELLS names the macros} \
  --out "$work_dir/pair_top.gds" > "$work_dir/gds.log" 2>&1
count "GDS merge" $? "$work_dir/gds.log"

echo "top pair: $passed passed, $failed failed"
[ $failed -eq 0 ]
