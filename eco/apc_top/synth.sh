#!/usr/bin/env bash
# Synthesizes the B revision of apc_top (change 2) with the base's ORFS settings.
set -euo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
ECO_DIR=build/eco/apc_top
TOP_CORES=${TOP_CORES:-4}

# PATCHED COPY
# The frozen RTL of the base's commit (BASE_REV) is copied out of git and
# patched there, so that neither rtl/ nor its uncommitted edits take part.
BASE_REV=${BASE_REV:-HEAD}
rm -rf $ECO_DIR/rtl
mkdir -p $ECO_DIR/logs
git archive $BASE_REV rtl | tar -x -C $ECO_DIR
patch -d $ECO_DIR -p1 --quiet < eco/apc_top/rtl.patch
sources="$ECO_DIR/rtl/apc_pkg.sv $(ls $ECO_DIR/rtl/*.sv | grep -v '/apc_pkg.sv$' | sort | tr '\n' ' ')"

# SYNTHESIS
# Same command line as TOP_ORFS in flow/apc_top/top.mk, with a work folder of
# its own. The bank stays a black box, so its view does not change the netlist.
bank_lef=${TOP_ECO_BANK_LEF:-build/flow/apc_bank/views/apc_bank.lef}
orfs() {
  make --no-print-directory -f $FLOW_HOME/Makefile \
    DESIGN_CONFIG=flow/apc_top/config.mk WORK_HOME=$ECO_DIR/orfs \
    NUM_CORES=$TOP_CORES DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
    TOP_SOURCES="$sources" TOP_BANK_LEF=$bank_lef "$@"
}
rm -rf $ECO_DIR/orfs
orfs synth 2>&1 | tee $ECO_DIR/logs/synth.log
orfs vars 2>&1 | tee -a $ECO_DIR/logs/synth.log
