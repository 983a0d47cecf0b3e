#!/usr/bin/env bash
# Builds both levels to GDS with the B stepping's ECOs, runs the sign-off command on the base and on
# revision B of each level at both speed grades, and the own checks on all four databases.
set -uo pipefail
cd "$(dirname "$0")/.."
steps=build/signoff_steps
mkdir -p "$steps"
commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
echo "make signoff at $commit, $(date -u +%FT%TZ)" | tee -a "$steps/times.txt"

# STEPS
# Each step logs to build/signoff_steps/NAME.log and leaves NAME.result (pass
# or FAIL) and a line in times.txt with its start, end and minutes. A step that
# reads a result that failed is not started.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local stamp
  stamp=$(date -u +%H:%M:%S)
  if "$@" >"$steps/$name.log" 2>&1; then
    echo pass >"$steps/$name.result"
  else
    echo FAIL >"$steps/$name.result"
  fi
  printf '%-26s %s %s %6.1f min %s\n' "$name" "$stamp" "$(date -u +%H:%M:%S)" \
    "$(echo "($SECONDS - $start) / 60" | bc -l)" "$(cat "$steps/$name.result")" | tee -a "$steps/times.txt"
}

passed() {
  local name
  for name in "$@"; do
    [[ $(cat "$steps/$name.result" 2>/dev/null) == pass ]] || return 1
  done
}

skip() {
  echo "FAIL (not run: $2 failed)" >"$steps/$1.result"
  printf '%-26s not run, %s failed\n' "$1" "$2" | tee -a "$steps/times.txt"
}

# TOP RUN SLOTS
# A top sign-off run takes about 11 GB. In clean-20 the base's two top
# release runs, a record run of revision B and revision B's hand-off ran side
# by side, and the kernel killed revision B's record runs for memory, one after
# the other, at 46 GB of 48. At most two top runs therefore run at once: each
# holds one of two lock files while it runs, and a third waits for one of them. The wait counts in its step's time,
# and its log names the slot and when it was taken.
top_slot_take() {
  local slot
  while true; do
    for slot in 1 2; do
      exec {top_slot_fd}>"$steps/top_slot_$slot.lock"
      if flock -n "$top_slot_fd"; then
        echo "top run slot $slot taken at $(date -u +%H:%M:%S)"
        return 0
      fi
      exec {top_slot_fd}>&-
    done
    sleep 20
  done
}

top_slot_give() {
  flock -u "$top_slot_fd"
  exec {top_slot_fd}>&-
}

# SIGN-OFF RUNS
# Only SIGNOFF PASS passes. A run that passed for this commit on the same
# databases is kept when a stopped make signoff is started again.
signoff_key() {
  echo "$commit $(cat "$@" | md5sum | cut -d' ' -f1)"
}

# The record run writes the figures to runs/signoff.csv; the release run
# then applies the release bars (--release), which compare the figures with
# that record, in a run of its own with its own output folder. Record runs
# of one tree follow each other, since they write the same file.
run_signoff() {
  local kind=$1 root=$2 config=$3 variant=$4 jobs=$5
  shift 5
  local key name=${kind}_$variant
  local options=(--record)
  [[ $kind == release ]] && options=(--release --out "build/signoff/release_${variant}")
  key=$(signoff_key "$@")
  if [[ -f $steps/$name.key && $(cat "$steps/$name.key") == "$key" ]]; then
    echo "SIGNOFF PASS kept from an earlier run of $commit on the same databases"
    return 0
  fi
  rm -f "$steps/$name.key"
  [[ $config == *apc_top* ]] && top_slot_take
  (cd "$root" && signoff run "$config" -D variant="${variant##*_}" -j "$jobs" "${options[@]}") | tee "$steps/$name.out"
  [[ $config == *apc_top* ]] && top_slot_give
  if tail -n 1 "$steps/$name.out" | grep -q "^SIGNOFF PASS "; then
    echo "$key" >"$steps/$name.key"
    return 0
  fi
  return 1
}

# VARIANT-B TREE
# The sign-off command runs revision B from a copy with the eco/ patches
# applied, so that its RTL and bench checks see revision B. The copy reads and
# writes the same build folder, and records into its own runs/signoff.csv,
# whose B rows are merged back at the end.
variant_tree() {
  make -f Makefile -f eco/tb/b.mk variant-b-tree || return 1
  cp -r runs build/variant_b/ || return 1
  ln -sfn "$(realpath build)" build/variant_b/build
}

# release_pair TREE LEVEL VARIANT DATABASES THREADS runs the release runs of
# both grades side by side, each after its own record run.
release_pair() {
  local tree=$1 level=$2 variant=$3 databases=$4[@] threads=$5
  local grade config suffix
  for grade in "" _900; do
    config=$level$grade
    suffix=${variant/base/}
    suffix=${suffix:+_$suffix}
    if passed "signoff_$config$suffix"; then
      step "release_$config$suffix" run_signoff release "$tree" "signoff/$config.toml" "${config}_$variant" "$threads" \
        "${!databases}" &
    else
      skip "release_$config$suffix" "signoff_$config$suffix"
    fi
  done
  wait
}

bank_base=(build/flow/apc_bank/6_final.odb build/flow/apc_bank/6_final.gds build/flow/apc_bank/6_final.spef)
top_base=(build/flow/apc_top/6_final.odb build/flow/apc_top/6_final.gds build/flow/apc_top/6_final.spef)
bank_b=(build/eco/apc_bank/6_final.odb build/eco/apc_bank/6_final.gds build/eco/apc_bank/6_final.spef)
top_b=(build/eco/apc_top/6_final.odb build/eco/apc_top/6_final.gds build/eco/apc_top/6_final.spef)

# BANK
# The top reads the bank's views and GDS, so the bank comes first, alone.
step bank_flow make bank-views bank-picture

# BANK SIGN-OFF AND B STEPPING, BESIDE THE TOP'S FLOW
# Four threads go to the bank's track and eleven to the top's flow.
bank_track() {
  if passed bank_flow; then
    step signoff_apc_bank run_signoff record . signoff/apc_bank.toml apc_bank_base 4 "${bank_base[@]}"
    step signoff_apc_bank_900 run_signoff record . signoff/apc_bank_900.toml apc_bank_900_base 4 "${bank_base[@]}"
    release_pair . apc_bank base bank_base 2
    step bank_eco make bank-eco
  else
    for name in signoff_apc_bank signoff_apc_bank_900 release_apc_bank release_apc_bank_900 bank_eco; do
      skip $name bank_flow
    done
  fi
  if passed bank_eco; then
    step variant_b_tree variant_tree
  else
    skip variant_b_tree bank_eco
  fi
  if passed variant_b_tree; then
    step signoff_apc_bank_b run_signoff record build/variant_b signoff/apc_bank.toml apc_bank_b 4 "${bank_b[@]}"
    step signoff_apc_bank_900_b run_signoff record build/variant_b signoff/apc_bank_900.toml apc_bank_900_b 4 \
      "${bank_b[@]}"
  else
    skip signoff_apc_bank_b variant_b_tree
    skip signoff_apc_bank_900_b variant_b_tree
  fi
  release_pair build/variant_b apc_bank b bank_b 2
}

top_track() {
  if passed bank_flow; then
    step top_flow make top-final top-picture-routed
  else
    skip top_flow bank_flow
  fi
}

# The top's phase starts when the top's flow ends: the bank's track goes on
# beside it, and leaves bank_track.done for the top's B stepping, which needs
# the bank's ECO and revision B's tree.
rm -f "$steps/bank_track.done"
(bank_track; touch "$steps/bank_track.done") &
top_track

# TOP SIGN-OFF AND B STEPPING
# The base's sign-off runs on eight threads beside the end of the bank's
# track and the own checks of the base on three; the top's ECO and revision
# B's own checks follow the bank's track. Revision B's sign-off then runs on
# seven threads beside the base's release runs, at most two top runs at once
# (top run slots, above).
base_checks() {
  local final=(CHECK_BANK_DB=build/flow/apc_bank/6_final.odb CHECK_TOP_DB=build/flow/apc_top/6_final.odb)
  step check_floorplan make check-floorplan-final
  step check_book_selects make check-book-selects CHECK_SELECTS_DB=6_final.odb
  step scan_shift make check-scan-shift "${final[@]}"
  step flat_timing make check-flat-timing FLAT_SPEF=required "${final[@]}"
  step reset_xcheck_netlist make check-reset-xcheck-netlist
  step reserves make check-reserves
  step reserves_selftest make check-reserves-selftest
  step macro_clock_slew make check-macro-clock-slew
  step macro_clock_slew_selftest make check-macro-clock-slew-selftest
  step layer_compare_selftest make layer-compare-selftest
}

b_checks() {
  local final=(CHECK_BANK_DB=build/eco/apc_bank/6_final.odb CHECK_TOP_DB=build/eco/apc_top/6_final.odb)
  step b_check_floorplan make check-floorplan-final FINAL_BANK_DB=build/eco/apc_bank/6_final.odb \
    FINAL_TOP_DB=build/eco/apc_top/6_final.odb
  step b_check_book_selects env CHECK_DB=build/eco/apc_bank/6_final.odb \
    openroad -exit -no_init -threads 1 scripts/check_book_selects.tcl
  step b_scan_shift python3 scripts/scan_shift.py --bank-db build/eco/apc_bank/6_final.odb \
    --top-db build/eco/apc_top/6_final.odb --threads 3 --out build/checks/scan_shift_b
  step b_flat_timing env FLAT_BANK_DB=build/eco/apc_bank/6_final.odb FLAT_TOP_DB=build/eco/apc_top/6_final.odb \
    FLAT_SPEF=required FLAT_BANK_SPEF=build/eco/apc_bank/6_final.spef FLAT_TOP_SPEF=build/eco/apc_top/6_final.spef \
    FLAT_JOBS=3 FLAT_OUT=build/checks/flat_timing_b bash scripts/flat_timing.sh
  step b_reset_xcheck_netlist env XCHECK_DIR=build/xcheck/b XCHECK_BANK_DB=build/eco/apc_bank/6_final.odb \
    XCHECK_TOP_DB=build/eco/apc_top/6_final.odb bash scripts/reset_xcheck.sh netlist
  step b_macro_clock_slew make check-macro-clock-slew MACRO_SLEW_DB=build/eco/apc_top/6_final.odb \
    MACRO_SLEW_SPEF=build/eco/apc_top/6_final.spef MACRO_SLEW_BANK_LIB=build/eco/apc_bank/views/apc_bank_typical.lib \
    MACRO_SLEW_LABEL=_b
  step eco_selftests make bank-eco-count-selftest bank-eco-timing-selftest top-eco-count-selftest \
    top-eco-timing-selftest top-eco-layer-selftest
  step layer_compare_apc_top make layer-compare LAYER_TOP=apc_top LAYER_BASE_GDS=build/flow/apc_top/6_final.gds \
    LAYER_B_GDS=build/eco/apc_top/6_final.gds
  # Revision B spends the reserves that the base keeps, so this reading is
  # listed with the steps but not counted.
  step b_reserves_reading make check-reserves CHECKS_DIR=build/checks/b RESERVES_BANK_DB=build/eco/apc_bank/6_final.odb \
    RESERVES_BANK_SPEF=build/eco/apc_bank/6_final.spef RESERVES_TOP_DB=build/eco/apc_top/6_final.odb \
    RESERVES_TOP_SPEF=build/eco/apc_top/6_final.spef RESERVES_BANK_LIB=build/eco/apc_bank/views/apc_bank_slow.lib
}

# The base's sign-off runs on eight threads. Beside it, the top's ECO (four
# threads) and then the own checks of revision B, and the own checks of the
# base and then its hand-off (three threads each). Revision B's release runs
# take seven threads each beside each other: the sign-off's DRC runs in
# windows, one a thread, and is most of a top run.
top_b_track() {
  while [[ ! -f $steps/bank_track.done ]]; do
    sleep 20
  done
  if passed bank_eco; then
    step top_eco make top-eco
  else
    skip top_eco bank_eco
  fi
  if passed top_eco; then
    b_checks
  else
    for name in b_check_floorplan b_check_book_selects b_scan_shift b_flat_timing b_reset_xcheck_netlist \
      b_macro_clock_slew eco_selftests layer_compare_apc_top b_reserves_reading; do
      skip $name top_eco
    done
  fi
}

base_track() {
  base_checks
  step handoff_base make handoff HANDOFF_REVISIONS=base HANDOFF_THREADS=3
}

# The base's record runs of both grades follow each other, beside the checks.
# Revision B's record runs then follow each other beside the base's release
# runs and revision B's hand-off, each waiting for a free top run slot, and
# revision B's release runs come last.
top_base_records() {
  step signoff_apc_top run_signoff record . signoff/apc_top.toml apc_top_base 8 "${top_base[@]}"
  step signoff_apc_top_900 run_signoff record . signoff/apc_top_900.toml apc_top_900_base 8 "${top_base[@]}"
}

top_b_records() {
  step signoff_apc_top_b run_signoff record build/variant_b signoff/apc_top.toml apc_top_b 7 "${top_b[@]}"
  step signoff_apc_top_900_b run_signoff record build/variant_b signoff/apc_top_900.toml apc_top_900_b 7 \
    "${top_b[@]}"
}

if passed top_flow; then
  top_base_records &
  top_b_track &
  base_track &
  wait
  release_pair . apc_top base top_base 4 &
  if passed top_eco variant_b_tree; then
    top_b_records &
    step handoff_b make handoff HANDOFF_REVISIONS=b HANDOFF_THREADS=2 &
    wait
    release_pair build/variant_b apc_top b top_b 7
  else
    wait
    for name in signoff_apc_top_b signoff_apc_top_900_b handoff_b release_apc_top_b release_apc_top_900_b; do
      skip $name top_eco
    done
  fi
else
  for name in signoff_apc_top signoff_apc_top_900 release_apc_top release_apc_top_900 top_eco; do
    skip $name top_flow
  done
fi
wait

# HOLD CELLS AND POWER
# The census and power split of the base, from its sign-off runs at both
# speed grades.
if passed signoff_apc_bank signoff_apc_top signoff_apc_bank_900 signoff_apc_top_900; then
  step hold_report make hold-report
else
  for name in signoff_apc_bank signoff_apc_top signoff_apc_bank_900 signoff_apc_top_900; do
    passed $name || { skip hold_report $name; break; }
  done
fi

# RECORD
# The base rows come from this tree's runs/signoff.csv, the B rows from the
# variant-b tree's.
if [[ -f build/variant_b/runs/signoff.csv ]]; then
  python3 - <<'EOF'
import csv
rows = [r for r in csv.reader(open("runs/signoff.csv")) if not r[0].endswith("-b")]
rows += [r for r in csv.reader(open("build/variant_b/runs/signoff.csv")) if r[0].endswith("-b")]
header, body = rows[0], sorted(rows[1:])
with open("build/signoff_steps/signoff.csv", "w", newline="") as out:
    csv.writer(out, lineterminator="\n").writerows([header] + body)
EOF
fi

# VERDICT
counted=(bank_flow signoff_apc_bank release_apc_bank signoff_apc_bank_900 release_apc_bank_900 bank_eco variant_b_tree
  signoff_apc_bank_b release_apc_bank_b signoff_apc_bank_900_b release_apc_bank_900_b
  top_flow signoff_apc_top release_apc_top signoff_apc_top_900 release_apc_top_900 top_eco
  signoff_apc_top_b release_apc_top_b signoff_apc_top_900_b release_apc_top_900_b check_floorplan check_book_selects scan_shift flat_timing reset_xcheck_netlist reserves
  reserves_selftest layer_compare_selftest b_check_floorplan b_check_book_selects b_scan_shift b_flat_timing
  b_reset_xcheck_netlist b_macro_clock_slew eco_selftests layer_compare_apc_top handoff_base handoff_b hold_report
  macro_clock_slew macro_clock_slew_selftest)
failed=0
for name in "${counted[@]}"; do
  result=$(cat "$steps/$name.result" 2>/dev/null || echo "FAIL (no result)")
  [[ $result == pass ]] || { failed=$((failed + 1)); echo "FAIL $name: $result"; }
done
echo "b_reserves_reading: $(cat "$steps/b_reserves_reading.result" 2>/dev/null || echo 'not run') (not counted)"
echo "$((${#counted[@]} - failed)) passed, $failed failed" | tee -a "$steps/times.txt"
[[ $failed == 0 ]]
