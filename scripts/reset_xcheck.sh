#!/usr/bin/env bash
# Four-state reset check in Icarus. Usage: scripts/reset_xcheck.sh rtl | bad
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/xcheck
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

case ${1:-rtl} in
  rtl)
    sources=(rtl/apc_pkg.sv $(ls rtl/*.sv | grep -v apc_pkg) models/*.sv "$kit")
    ;;
  bad)
    sources=(tests/cases/xcheck_bad_top.sv)
    ;;
  *)
    echo "usage: $0 rtl | bad" >&2
    exit 2
    ;;
esac

# The kit's cell models use specify constructs that Icarus only warns about.
iverilog -g2012 -o "build/xcheck/${1:-rtl}.vvp" -s apc_reset_xcheck_tb "${sources[@]}" \
  tests/xcheck/apc_reset_xcheck_tb.sv 2>"build/xcheck/${1:-rtl}.compile.log"
vvp -n "build/xcheck/${1:-rtl}.vvp" | tee "build/xcheck/${1:-rtl}.log"
grep -q "^X-CHECK PASS" "build/xcheck/${1:-rtl}.log"
