#!/usr/bin/env bash
# Usage: eco/apc_bank/trial.sh, from the repository's root, after the base's
# final stage (build/flow/apc_bank/6_final.odb and 6_final.spef).
set -euo pipefail

eco_dir=build/eco/apc_bank
base_dir=build/flow/apc_bank
mkdir -p $eco_dir/logs $eco_dir/reports $eco_dir/sim

# PATCHED RTL
eco/apc_bank/synth.sh
iverilog -g2012 -o $eco_dir/sim/check_b.vvp $eco_dir/rtl_b/rtl/apc_pkg.sv $eco_dir/rtl_b/rtl/apc_book_mux.sv \
  $eco_dir/rtl_b/rtl/apc_bank_check.sv eco/apc_bank/check_tb.sv
vvp -n $eco_dir/sim/check_b.vvp | tee $eco_dir/logs/check_tb_b.log
grep -q '^PASS check_tb' $eco_dir/logs/check_tb_b.log

# ECO ON THE ROUTED BASE
# The base's database and parasitics are copied, never used in place.
cp $base_dir/6_final.odb $eco_dir/base_6_final.odb
cp $base_dir/6_final.spef $eco_dir/base_6_final.spef
export BANK_DIR=$eco_dir
export BANK_VARS=$eco_dir/orfs/objects/asap7/apc_bank/base/vars.tcl
export BANK_SDC=constraints/apc_bank_func.sdc
openroad -exit -no_init -threads 4 eco/apc_bank/change.tcl 2>&1 | tee $eco_dir/logs/change.log
test ${PIPESTATUS[0]} -eq 0

# BOOKING SELECTS
CHECK_DB=$eco_dir/6_final.odb openroad -exit -no_init -threads 4 scripts/check_book_selects.tcl \
  2>&1 | tee $eco_dir/logs/check_book_selects.log
test ${PIPESTATUS[0]} -eq 0

# TIMING
# Base and trial, one corner a session.
for database in base trial; do
  if [ $database = base ]; then
    odb=$eco_dir/base_6_final.odb
    spef=$eco_dir/base_6_final.spef
  else
    odb=$eco_dir/6_final.odb
    spef=$eco_dir/6_final.spef
  fi
  for corner in slow fast; do
    ECO_CORNER=$corner ECO_DB=$odb ECO_SPEF=$spef openroad -exit -no_init -threads 4 eco/apc_bank/timing.tcl \
      2>&1 | tee $eco_dir/logs/timing_${database}_$corner.log
    test ${PIPESTATUS[0]} -eq 0
  done
done
grep -H '^SLACK' $eco_dir/logs/timing_*.log
