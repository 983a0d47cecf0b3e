#!/usr/bin/env bash
# Usage: eco/apc_bank/synth.sh, from the repository's root (make bank-eco-synth).
set -euo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
eco_dir=build/eco/apc_bank
work_home=$eco_dir/orfs
cores=${BANK_ECO_CORES:-4}
mkdir -p $eco_dir/logs

# PATCHED COPY
# The frozen RTL stays as it is. The B revision is built from a copy of the
# sources that the base's flow read.
rm -rf $eco_dir/rtl_b
mkdir -p $eco_dir/rtl_b
cp -r rtl $eco_dir/rtl_b/
patch -d $eco_dir/rtl_b -p1 --no-backup-if-mismatch < eco/apc_bank/rtl.patch

# Same file list as the base, taken from the patched copy
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("designs/apc_bank.json"))["files"]))' $eco_dir/rtl_b)

# SYNTHESIS
# The base's ORFS configuration and command line (BANK_ORFS in flow/flow.mk),
# with a work folder of its own. ORFS follows dates of its own, so its earlier
# results are removed first.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
orfs() {
  make --no-print-directory -f $FLOW_HOME/Makefile \
    DESIGN_CONFIG=flow/apc_bank/config.mk WORK_HOME=$work_home \
    NUM_CORES=$cores DONT_USE_CELLS="$dont_use" BANK_SOURCES="$sources" "$@"
}
rm -rf $work_home
orfs $work_home/results/asap7/apc_bank/base/1_2_yosys.v 2>&1 | tee $eco_dir/logs/synth.log
orfs vars 2>&1 | tee -a $eco_dir/logs/synth.log
