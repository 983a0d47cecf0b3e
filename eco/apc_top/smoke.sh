#!/usr/bin/env bash
# Icarus smoke test of the halt on the patched RTL (after synth.sh made the copy),
# or on the frozen RTL with "smoke.sh base", where it must fail.
set -euo pipefail

# The B revision is synth.sh's patched copy; the base is the frozen RTL of
# BASE_REV, taken out of git like the copy.
BASE_REV=${BASE_REV:-HEAD}
out=build/eco/apc_top/sim
mkdir -p $out
rtl=build/eco/apc_top/rtl
if [ "${1:-b}" = base ]; then
  rm -rf $out/base
  mkdir -p $out/base
  git archive $BASE_REV rtl | tar -x -C $out/base
  rtl=$out/base/rtl
fi
files=$(git show $BASE_REV:designs/apc_top.json | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))" | sed "s#rtl/#$rtl/#g")
iverilog -g2012 -o $out/smoke_${1:-b}.vvp $files models/*.sv eco/apc_top/icg_model.v eco/apc_top/halt_smoke.sv
vvp -n $out/smoke_${1:-b}.vvp | tee $out/smoke_${1:-b}.log
grep -q "^SMOKE PASS" $out/smoke_${1:-b}.log
