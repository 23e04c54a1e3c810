#!/usr/bin/env bash
# Landing checks
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_names=()

# Run one named step and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

step signoff_function signoff run signoff/trieste_mps.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function -j 8
step signoff_bench_1000 signoff run signoff/trieste_mps_1000.toml --only lock,design,bench --out build/ci/signoff_bench_1000 -j 8
step grade_design make grade-design
step grade_design_selftest make grade-design-selftest
step synthesis make synth
step complemented_registers_selftest make complemented-registers-selftest
step cell_census_selftest make cell-census-selftest
step unit_placement_selftest make unit-placement-selftest
step placement make place
step equivalence make equivalence
step view_equivalence_selftest make view-equivalence-selftest VIEW_EQ_GOLDEN=tests/cases/handoff_small.v
step gds_names_selftest make gds-names-selftest
step handoff_names_selftest make handoff-names-selftest
step early_constraints make early
step floorplan make check-floorplan
step floorplan_selftest make check-floorplan-selftest
step tall_pin_order make tall-pin-order
step tall_pin_order_selftest make tall-pin-order-selftest
step tall_placement make place OUTLINE=tall
step tall_floorplan make check-floorplan OUTLINE=tall
step tall_floorplan_selftest make check-floorplan-selftest OUTLINE=tall
step clock_phase make check-clock-phase
step bench_selftest make bench-selftest
step four_state make xcheck
step four_state_selftest make xcheck-selftest
step scan_shift make scan-shift
step scan_shift_selftest make scan-shift-selftest
step threshold_share make vt-share
step opcode_reset make opcode-reset-test
step opcode_reset_selftest make opcode-reset-test-selftest
step reset_tests make reset-tests
step reset_tests_selftest make reset-tests-selftest
step pick_order make pick-order-test
step pick_order_selftest make pick-order-test-selftest
step aging make aging-test
step aging_selftest make aging-test-selftest
step write_complete make write-complete-test
step write_complete_selftest make write-complete-test-selftest
step clock_rules_proof make clock-rules-proof clock-rules-proof-selftest
step read_tag_proof make mutant-proofs MUTANT_PROOFS=mps_host_link:read_tag_toggle:host_link:-

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
