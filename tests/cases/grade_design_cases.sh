#!/usr/bin/env bash
# Grade design check on bad copies
set -u

work_dir=$1
mkdir -p "$work_dir"
failed=0

# Expect the check to refuse a copy
refuse() {
  local name=$1 file=$2
  if python3 scripts/grade_design.py 1000 --check --file "$file" > "$work_dir/$name.log" 2>&1; then
    echo "wrong $name: the check passed"
    failed=$((failed + 1))
  else
    echo "ok    $name: $(tail -1 "$work_dir/$name.log")"
  fi
}

# Change the period, drop a source, and name a missing file
sed 's/"period_ns": 1.000/"period_ns": 1.111/' design_1000.json > "$work_dir/period.json"
refuse "900 MHz period" "$work_dir/period.json"
grep -v '"rtl/mps_csr.sv",' design_1000.json > "$work_dir/source.json"
refuse "missing source" "$work_dir/source.json"
refuse "no file" "$work_dir/none.json"

echo "grade design self-test: $((3 - failed)) of 3 bad copies refused"
[ "$failed" -eq 0 ]
