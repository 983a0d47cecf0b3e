#!/usr/bin/env bash
# Four-state reset check in Icarus. Usage: scripts/reset_xcheck.sh rtl | bad | netlist | netlist-bad
set -euo pipefail
cd "$(dirname "$0")/.."
mode=${1:-rtl}
# XCHECK_DIR keeps the runs of another revision apart.
dir=${XCHECK_DIR:-build/xcheck}
mkdir -p "$dir"
rm -f "$dir/$mode.vvp" "$dir/$mode.compile.log" "$dir/$mode.log"
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
change=

case $mode in
  rtl)
    sources=(rtl/apc_pkg.sv $(ls rtl/*.sv | grep -v apc_pkg) models/*.sv "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    ;;
  bad)
    sources=(tests/cases/xcheck_bad_top.sv)
    ;;
  netlist)
    ;;
  netlist-bad)
    change=tests/cases/xcheck_arready_hold.tcl
    ;;
  *)
    echo "usage: $0 rtl | bad | netlist | netlist-bad" >&2
    exit 2
    ;;
esac

# NETLISTS
# Both levels are written from their databases, the top with its apc_bank
# instances left as modules that the bank's netlist fills in.
if [[ $mode == netlist* ]]; then
  out=$dir/$mode
  mkdir -p "$out"
  declare -A databases=(
    [apc_bank]=${XCHECK_BANK_DB:-build/flow/apc_bank/6_final.odb}
    [apc_top]=${XCHECK_TOP_DB:-build/flow/apc_top/6_final.odb}
  )
  sources=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v models/*.sv)
  for level in apc_bank apc_top; do
    database=${databases[$level]}
    netlist=$out/$level.v
    rm -f "$netlist"
    if [[ ! -f $database ]]; then
      echo "reset xcheck: no database $database for $level" >&2
      exit 1
    fi
    echo "reset xcheck: $level netlist from $database"
    {
      echo "read_db $database"
      echo "set block [ord::get_db_block]"
      if [[ -n $change ]]; then
        echo "source $change"
      fi
      echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist"
    } >"$out/write_$level.tcl"
    if ! openroad -exit -no_init -threads 1 "$out/write_$level.tcl" >"$out/write_$level.log" 2>&1 \
        || [[ ! -s $netlist ]]; then
      echo "reset xcheck: write_verilog of $database failed, see $out/write_$level.log" >&2
      exit 1
    fi

    # The kit has Verilog models of its RVT cells only, so LVT and SLVT cells are simulated as their RVT twins.
    sed -i -E 's/^( \w+_ASAP7_75t_)(L|SL) /\1R /' "$netlist"
    sources+=("$netlist")
  done
fi

# SIMULATION
# The kit's cell models use specify constructs that Icarus only warns about.
if ! iverilog -g2012 -o "$dir/$mode.vvp" -s apc_reset_xcheck_tb "${sources[@]}" \
    tests/xcheck/apc_reset_xcheck_tb.sv 2>"$dir/$mode.compile.log"; then
  grep -v "sorry: ifnone" "$dir/$mode.compile.log" | head -20 >&2
  echo "reset xcheck: compile failed, see $dir/$mode.compile.log" >&2
  exit 1
fi
vvp -n "$dir/$mode.vvp" | tee "$dir/$mode.log"
grep -q "^X-CHECK PASS" "$dir/$mode.log"
