#!/bin/bash
# Usage: mutants_b.sh TREE WORK
# TREE is the variant-b tree (patched rtl/ and tb/), WORK a scratch folder that is emptied.
set -u -o pipefail

tree=$(realpath "$1")
work=$(realpath -m "$2")
here=$(dirname "$(realpath "$0")")
parallel=2
jobs=2

# MUTANTS
# Each is file ::: original text ::: replacement ::: what it breaks, with \n for a line end.
# The original must occur exactly once in the patched RTL, so that a moved line fails here
# instead of testing nothing.
mutants=(
  "apc_bank_check.sv ::: assign change_clear = !(fill && position_overflow); ::: assign change_clear = open_carry && !(fill && position_overflow); ::: underflow rejected again as in the base"
  "apc_bank_check.sv ::: assign change_clear = !(fill && position_overflow); ::: assign change_clear = !position_overflow; ::: cancels held to the position range"
  "apc_bank_check.sv :::       if (fill && position_overflow) begin :::       if (position_overflow) begin ::: position overflow reason on cancels"
  "apc_bank_check.sv ::: (change && change_clear && open_carry));\n  assign select_old_buy ::: (change && change_clear));\n  assign select_old_buy ::: buy clamp books the wrapped open buy"
  "apc_bank_check.sv ::: (change && change_clear && open_carry));\n  assign select_old_sell ::: (change && change_clear && !open_carry));\n  assign select_old_sell ::: new sell select inverted on the borrow"
  "apc_bank_check.sv ::: assign select_old_buy = !(!side && accepted); ::: assign select_old_buy = !(!side && change_clear); ::: old buy select low on rejected new buys"
  "apc_bank_check.sv ::: assign select_old_sell = !(side && accepted); ::: assign select_old_sell = !accepted; ::: open sell zeroed by accepted buys"
  "apc_bank_check.sv ::: assign select_new_buy = !side && ((new_order && new_clear) || (change && change_clear && open_carry)); ::: assign select_new_buy = !side && ((new_order && new_clear) || (change && open_carry)); ::: rejected buy fill books its open buy"
  "apc_bank_check.sv ::: assign select_new_sell = side && ((new_order && new_clear) || (change && change_clear && open_carry)); ::: assign select_new_sell = side && ((new_order && new_clear) || (change && open_carry)); ::: rejected sell fill books its open sell"
  "apc_cfg_bridge.sv :::       halt <= 1'b0; :::       halt <= 1'b1; ::: halt resets to 1"
  "apc_cfg_bridge.sv :::       halt <= 1'b0;\n :::  ::: halt loses its reset"
  "apc_cfg_bridge.sv :::       halt <= write_data[1]; :::       halt <= write_data[0]; ::: halt written from bit 0"
  "apc_cfg_bridge.sv ::: read_data_next = {30'd0, halt, enable}; ::: read_data_next = {30'd0, 1'b0, enable}; ::: halt not read back"
  "apc_port.sv ::: assign halted = halt & (s2_order.opcode == OP_NEW); ::: assign halted = halt; ::: closes halted too"
  "apc_port.sv ::: assign halted = halt & (s2_order.opcode == OP_NEW); ::: assign halted = halt & (s2_order.opcode != OP_FILL); ::: cancels halted too"
  "apc_port.sv ::: assign disabled_reject = disabled | halted; ::: assign disabled_reject = disabled; ::: halt does not reject"
  "apc_port.sv ::: assign reason_bit0 = halted | ( ::: assign reason_bit0 = ( ::: halted order given the disabled code"
  "apc_port.sv ::: assign wants_bank = enable & s2_lookup.valid & ~s2_order.malformed; ::: assign wants_bank = ~disabled_reject & s2_lookup.valid & ~s2_order.malformed; ::: halted order skips the bank credit wait"
)

# A survivor listed here, with its reason, is reported and does not fail the script.
declare -A known_survivors=(
  ["halted order skips the bank credit wait"]="equivalent under the interface (Throughput and latency): a halted new order may wait for room in its bank, and a port reject takes at most 10 cycles unless earlier events of its venue are queued in a bank or wait for room in one; the mutant differs only in not waiting while those events hold every credit of that bank"
)

# Runs in the order tried; a mutant is killed by the first run that fails or hangs.
runs=(
  "+test=stepping"
  "+test=checks"
  "+test=axi"
  "+test=core_reset"
  "+test=forwarding"
  "+test=latency"
  "+test=random +seed=1"
  "+test=cfg_reset"
  "+test=config_race"
  "+test=clear"
  "+test=banked"
  "+test=workload"
)

sources="apc_pkg apc_clock_gate apc_sram_256x32 apc_regfile_128x64 apc_book_mux apc_bank_arbiter apc_bank_ingress
apc_bank_check apc_bank_verdict apc_bank_counters apc_bank_config apc_bank_clear apc_bank apc_reset_sync apc_port_fifo
apc_port_verdict apc_net_inv apc_port apc_axi_slave apc_cfg_bridge apc_top"
bench="apc_ref_model apc_scoreboard apc_stimulus apc_tb"

build() {
  local dir=$1
  local files=("$here/icg_model.sv" "$tree/models/fakeram7_256x32.sv" "$tree/models/fakeregfile_128x64.sv")
  for name in $sources; do files+=("$dir/rtl/$name.sv"); done
  for name in $bench; do files+=("$tree/tb/$name.sv"); done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module apc_tb -o bench \
    --Mdir "$dir/obj" -j "$jobs" -CFLAGS -O0 -I"$tree/tb" -I"$dir/rtl" "${files[@]}" > "$dir/build.log" 2>&1
}

# Runs every run on a built bench; prints the first failing run, or nothing.
first_failure() {
  local dir=$1
  local index=0
  for run in "${runs[@]}"; do
    index=$((index + 1))
    # shellcheck disable=SC2086
    (cd "$tree" && timeout 300 "$dir/obj/bench" +verilator+seed+1 $run +revision=b +period_ns=1.176) \
      > "$dir/run$index.log" 2>&1
    if [ "$(tail -n 1 "$dir/run$index.log" | grep -c '^- Verilator')" = 1 ]; then
      result=$(grep -E '^BENCH (PASS|FAIL)' "$dir/run$index.log" | tail -n 1)
    else
      result="crash or time-out"
    fi
    if [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$dir/run$index.log"; then
      echo "$run ($result)"
      return
    fi
  done
}

one() {
  local number=$1
  local entry=${mutants[$number]}
  local file what dir failure
  file=${entry%% ::: *}
  what=${entry##* ::: }
  dir="$work/m$number"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$tree/rtl" "$dir/rtl"
  if ! python3 "$here/mutate.py" "$dir/rtl/$file" "$entry" > "$dir/mutate.log" 2>&1; then
    echo "MUTANT $number ERROR $(cat "$dir/mutate.log")"
    return
  fi
  if ! build "$dir"; then
    echo "MUTANT $number ERROR build failed, see $dir/build.log ($file: $what)"
    return
  fi
  failure=$(first_failure "$dir")
  if [ -n "$failure" ]; then
    echo "MUTANT $number KILLED by $failure ($file: $what)"
  elif [ -n "${known_survivors[$what]:-}" ]; then
    echo "MUTANT $number SURVIVED, known ($file: $what): ${known_survivors[$what]}"
  else
    echo "MUTANT $number SURVIVED ($file: $what)"
  fi
  rm -rf "$dir/obj"
}

if [ "${MUTANT_ONE:-}" != "" ]; then
  one "$MUTANT_ONE"
  exit 0
fi

rm -rf "$work"
mkdir -p "$work"

# UNMUTATED
# Every run must pass on the patched RTL itself, else a kill means nothing.
mkdir -p "$work/clean"
cp -r "$tree/rtl" "$work/clean/rtl"
if ! build "$work/clean"; then
  echo "MUTANTS FAIL: the unmutated bench does not build, see $work/clean/build.log"
  exit 1
fi
failure=$(first_failure "$work/clean")
if [ -n "$failure" ]; then
  echo "MUTANTS FAIL: the unmutated bench fails $failure"
  exit 1
fi
echo "unmutated: every run passes"

seq 0 $((${#mutants[@]} - 1)) | xargs -P "$parallel" -I{} env MUTANT_ONE={} bash "$0" "$1" "$work" \
  | sort -k2 -n | tee "$work/summary.txt"
killed=$(grep -c " KILLED " "$work/summary.txt")
total=${#mutants[@]}
echo "MUTANTS $killed of $total killed"
if grep -qE " (SURVIVED|ERROR) " "$work/summary.txt"; then
  echo "MUTANTS FAIL: a survivor that is not known, or a mutant that could not be built"
  exit 1
fi
