#!/usr/bin/env bash
# Runs one OpenROAD script of the trial ECO on apc_top: run.sh SCRIPT [LOG]
set -euo pipefail

script=$1
log=${2:-$(basename $script .tcl)}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TOP_DIR=build/eco/apc_top
export TOP_VARS=build/flow/orfs/objects/asap7/apc_top/base/vars.tcl
export TOP_SYNTH=build/flow/orfs/results/asap7/apc_top/base
export TOP_BANK_LEF=build/flow/apc_bank/views/apc_bank.lef
export TOP_BANK_SLOW_LIB=build/flow/apc_bank/views/apc_bank_slow.lib
export TOP_BANK_FAST_LIB=build/flow/apc_bank/views/apc_bank_fast.lib
export TOP_BANK_GDS=build/flow/apc_bank/6_final.gds

# BASE DATABASE
# The routed top of run top-route-4 is copied once; the flow's folder is only read.
mkdir -p $TOP_DIR/logs
if [ ! -f $TOP_DIR/base_6_final.odb ]; then
  cp build/flow/apc_top/6_final.odb $TOP_DIR/base_6_final.odb
fi

/usr/bin/time -v openroad -exit -no_init -threads 4 $script 2>&1 | tee $TOP_DIR/logs/$log.log
test ${PIPESTATUS[0]} -eq 0
