#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh. FLAT_TOP_DB and FLAT_BANK_DB name the databases (placed by default),
# FLAT_BANK_NETLIST replaces the bank's written netlist, FLAT_SPEF is required or none, FLAT_TOP_SPEF and
# FLAT_BANK_SPEF name the parasitics, FLAT_CLOCKS is auto, propagated or ideal, FLAT_MODES and
# FLAT_CORNERS narrow the runs, FLAT_JOBS sets the sessions run at once and FLAT_OUT the output folder.
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_db=${FLAT_TOP_DB:-build/flow/apc_top/3_place.odb}
bank_db=${FLAT_BANK_DB:-build/flow/apc_bank/3_place.odb}
out=${FLAT_OUT:-build/checks/flat_timing}
export FLAT_SPEF=${FLAT_SPEF:-none}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/flow/apc_top/6_final.spef}
export FLAT_BANK_SPEF=${FLAT_BANK_SPEF:-build/flow/apc_bank/6_final.spef}
clocks=${FLAT_CLOCKS:-auto}
modes=${FLAT_MODES:-func 900_func shift}
corners=${FLAT_CORNERS:-slow fast}
jobs=${FLAT_JOBS:-2}
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

if [[ $FLAT_SPEF != required && $FLAT_SPEF != none ]]; then
  echo "FLAT TIMING FAIL: FLAT_SPEF must be required or none, not $FLAT_SPEF"
  exit 1
fi

# NETLISTS
# Taps, fillers and decaps have no timing view and are left out. A level has
# a clock tree once its clock ports drive only buffers and inverters.
write_netlist() {
  local level=$1 database=$2
  if [[ ! -f $database ]]; then
    echo "FLAT TIMING FAIL: no database $database"
    return 1
  fi
  openroad -no_init -exit -threads 1 >"$out/write_$level.log" 2>&1 <<EOF
read_db $database
set block [ord::get_db_block]
set tree 1
foreach port {clk_core clk_cfg} {
  set bterm [\$block findBTerm \$port]
  if {\$bterm eq "NULL" || [\$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[\$bterm getNet] getITerms] {
    if {![regexp {^(BUF|CLKBUF|INV)} [[[\$iterm getInst] getMaster] getName]]} {
      set tree 0
    }
  }
}
puts "CLOCK TREE \$tree"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v
EOF
  local status=$?
  if [[ $status != 0 || ! -f $out/$level.v ]]; then
    echo "FLAT TIMING FAIL: write_verilog of $database, see $out/write_$level.log"
    return 1
  fi
  grep -q "^CLOCK TREE 1" "$out/write_$level.log" && echo 1 || echo 0
}

top_tree=$(write_netlist apc_top "$top_db") || { echo "$top_tree"; exit 1; }
export FLAT_TOP_NETLIST=$out/apc_top.v
if [[ -n ${FLAT_BANK_NETLIST:-} ]]; then
  bank_tree=$top_tree
  bank_source="netlist $FLAT_BANK_NETLIST"
else
  bank_tree=$(write_netlist apc_bank "$bank_db") || { echo "$bank_tree"; exit 1; }
  export FLAT_BANK_NETLIST=$out/apc_bank.v
  bank_source="$bank_db (clock tree $bank_tree)"
fi
echo "FLAT top $top_db (clock tree $top_tree), bank $bank_source"

# CLOCKS
# Both levels must agree, since a half-built tree has no meaningful latency.
if [[ $clocks == auto ]]; then
  if [[ $top_tree == 1 && $bank_tree == 1 ]]; then
    clocks=propagated
  elif [[ $top_tree == 0 && $bank_tree == 0 ]]; then
    clocks=ideal
  else
    echo "FLAT TIMING FAIL: only one level has a clock tree; give FLAT_CLOCKS=propagated or ideal"
    exit 1
  fi
fi
export FLAT_CLOCKS=$clocks

# SESSIONS
# One sta session for each mode and corner, so that a corner's clock-to-output
# never mixes with another's.
run_session() {
  local mode=$1 corner=$2
  mkdir -p "$out/$mode/$corner"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out/$mode/$corner \
    sta -no_init -exit -threads 1 scripts/flat_timing.tcl >"$out/$mode/$corner/sta.log" 2>&1
}
for mode in $modes; do
  for corner in $corners; do
    while (($(jobs -rp | wc -l) >= jobs)); do
      wait -n
    done
    run_session "$mode" "$corner" &
  done
done
wait

# RESULTS
failed=0
printf '%-8s %-5s %-28s %-28s %s\n' mode corner setup hold result
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode/$corner/sta.log
    grep "^FLAT .* FAIL " "$log" | grep -v RESULT
    figures=$(sed -n "s/^FLAT $mode $corner setup \(.*\), hold \(.*\)$/\1|\2/p" "$log")
    result=$(sed -n "s/^FLAT $mode $corner RESULT \(\S*\).*$/\1/p" "$log")
    if [[ $result != PASS ]]; then
      failed=$((failed + 1))
      [[ -n $result ]] || result="FAIL (no result, see $log)"
    fi
    printf '%-8s %-5s %-28s %-28s %s\n' "$mode" "$corner" "${figures%%|*}" "${figures##*|}" "$result"
  done
done
grep -h "^FLAT .* \(parasitics\|clocks\):" "$out"/*/*/sta.log | sed 's/^FLAT \S* \S* //' | sort -u
echo "FLAT run time $((SECONDS - started)) s"
if ((failed)); then
  echo "FLAT TIMING FAIL: $failed of the mode and corner runs failed"
  exit 1
fi
echo "FLAT TIMING PASS"
