#!/usr/bin/env bash
# Builds both levels to GDS, runs the sign-off command on each and the own checks on the final databases.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" >"build/signoff_steps/$name.log" 2>&1; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/signoff_steps/$name.log follow)"
    tail -n 25 "build/signoff_steps/$name.log"
    failed=$((failed + 1))
  fi
}

# LAYOUT
# The top reads the bank's views and GDS, so the bank comes first. The bank's
# sign-off run goes on beside the top's flow. Both sign-off runs record their
# figures in runs/signoff.csv.
step bank_flow make bank-views bank-picture
( step signoff_apc_bank signoff run signoff/apc_bank.toml -j 6 --record >build/signoff_steps/bank_signoff.out ) &
step top_flow make top-final top-picture-routed
wait
cat build/signoff_steps/bank_signoff.out
if grep -q '^pass' build/signoff_steps/bank_signoff.out; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
step signoff_apc_top signoff run signoff/apc_top.toml -j 12 --record

# OWN CHECKS
final_databases=(CHECK_BANK_DB=build/flow/apc_bank/6_final.odb CHECK_TOP_DB=build/flow/apc_top/6_final.odb)
step check_floorplan make check-floorplan-final
step check_book_selects make check-book-selects CHECK_SELECTS_DB=6_final.odb
step scan_shift make check-scan-shift "${final_databases[@]}"
step flat_timing make check-flat-timing FLAT_SPEF=required "${final_databases[@]}"
step reset_xcheck_netlist make check-reset-xcheck-netlist
step reserves make check-reserves
step reserves_selftest make check-reserves-selftest

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
