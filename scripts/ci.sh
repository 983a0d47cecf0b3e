#!/usr/bin/env bash
# Runs the CI steps, the function checks beside the bank flow, and counts the results.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -n 25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# FUNCTION AND FLOW SIDE BY SIDE
# The function checks take three cores each at 850 MHz and two each at 900 MHz, and the bank
# flow twelve.
step_in_background() {
  local name=$1
  shift
  ( "$@" >"build/ci/$name.log" 2>&1; echo $? >"build/ci/$name.status" ) &
}
step_in_background function_apc_bank signoff run signoff/apc_bank.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_function_apc_bank
step_in_background function_apc_top signoff run signoff/apc_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_function_apc_top
# The 900 MHz grade runs the same RTL and bench at its own period.
step_in_background function_apc_bank_900 signoff run signoff/apc_bank_900.toml --only lock,design,bench -j 2 --out build/signoff/ci_function_apc_bank_900
step_in_background function_apc_top_900 signoff run signoff/apc_top_900.toml --only lock,design,bench -j 2 --out build/signoff/ci_function_apc_top_900
step reset_xcheck make check-reset-xcheck
step reset_xcheck_selftest make check-reset-xcheck-selftest
step route_diff_selftest make check-route-diff-selftest
step layer_share_selftest make top-eco-layer-selftest
step bank_place_global make bank-place-global
step hold_census_selftest make hold-census-selftest
step power_split_selftest make power-split-selftest
step scan_input_slew_selftest make scan-input-slew-selftest
# REBUILDS FOLLOW CONTENT
# With every input of the bank's stages touched and none changed, the flow
# must run no stage again.
step rebuild_after_touch bash -c 'touch rtl/*.sv constraints/*.sdc flow/*.tcl flow/apc_bank/* &&
  make bank-place-global >build/ci/rebuild_after_touch_make.log 2>&1 &&
  ! grep -E "openroad -exit|flow/Makefile" build/ci/rebuild_after_touch_make.log'
step early_apc_bank signoff run signoff/apc_bank.toml --early build/flow/apc_bank/3_place_global.odb --out build/signoff/ci_early_apc_bank
step early_apc_bank_900 signoff run signoff/apc_bank_900.toml --early build/flow/apc_bank/3_place_global.odb --out build/signoff/ci_early_apc_bank_900
step check_floorplan make check-floorplan
step check_floorplan_selftest make check-floorplan-selftest
step check_book_selects make check-book-selects
step check_book_selects_selftest make check-book-selects-selftest
step spare_map_selftest make spare-map-selftest
step top_synth make top-synth
step check_floorplan_top make check-floorplan-top
step check_floorplan_top_selftest make check-floorplan-top-selftest
step early_apc_top signoff run signoff/apc_top.toml --early build/flow/orfs/results/asap7/apc_top/base/1_2_yosys.v --out build/signoff/ci_early_apc_top
step early_apc_top_900 signoff run signoff/apc_top_900.toml --early build/flow/orfs/results/asap7/apc_top/base/1_2_yosys.v --out build/signoff/ci_early_apc_top_900
wait
for name in function_apc_bank function_apc_top function_apc_bank_900 function_apc_top_900; do
  if [[ "$(cat "build/ci/$name.status" 2>/dev/null)" == 0 ]]; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -n 25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
