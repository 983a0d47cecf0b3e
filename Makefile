SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include flow/flow.mk
-include flow/apc_top/top.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/layer_compare.mk
include eco/apc_top/eco.mk
include eco/apc_bank/eco.mk

SIGNOFF_CORES ?= 4

.PHONY: all ci signoff function model check-floorplan check-floorplan-final check-floorplan-selftest check-floorplan-top check-floorplan-top-selftest check-book-selects check-book-selects-selftest check-reset-xcheck check-reset-xcheck-selftest

all: bank-place top-place

# CI
# The test command: function checks at both levels, the bank flow through global
# placement, early sign-off of each level and the floorplan check.
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command on each,
# and the project's own checks on the final databases.
signoff:
	bash scripts/signoff.sh

# FUNCTION
function:
	signoff run signoff/apc_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function_apc_bank
	signoff run signoff/apc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function_apc_top

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# FLOORPLAN CHECK
CHECK_BANK = CHECK_LEVEL=apc_bank CHECK_DB=$(BANK_DIR)/$(1) CHECK_FLOORPLAN_DB=$(BANK_DIR)/2_floorplan.odb \
  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan: $(BANK_DIR)/3_place_global.odb
	$(call CHECK_BANK,3_place_global.odb)

# Both levels as routed, each against its own floorplan database. The B
# stepping's databases are given as FINAL_BANK_DB and FINAL_TOP_DB.
FINAL_BANK_DB ?= $(BANK_DIR)/6_final.odb
FINAL_TOP_DB ?= $(TOP_DIR)/6_final.odb
check-floorplan-final:
	CHECK_LEVEL=apc_bank CHECK_DB=$(FINAL_BANK_DB) CHECK_FLOORPLAN_DB=$(BANK_DIR)/2_floorplan.odb \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
	CHECK_LEVEL=apc_top CHECK_DB=$(FINAL_TOP_DB) CHECK_FLOORPLAN_DB=$(TOP_DIR)/2_floorplan.odb \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# The check must fail on a deliberately broken floorplan.
check-floorplan-selftest: $(BANK_DIR)/3_place_global.odb
	! CHECK_CHANGE=tests/cases/floorplan_bad_bank.tcl $(call CHECK_BANK,3_place_global.odb) \
	  | tee build/check_floorplan_selftest.log
	grep -q "FAIL position regfiles in facing columns" build/check_floorplan_selftest.log
	grep -q "FAIL 1 pins off their edge" build/check_floorplan_selftest.log

# TOP FLOORPLAN CHECK
# CI has no routed bank and no bank views, so there the top's floorplan stage
# runs in a folder of its own on an abstract of the bank's floorplan database,
# with the same scripts as the flow, and the check's top branch judges the
# result: starting utilization, outline, pin sides and venue port order, map
# SRAM and bank orientation, bank channels, the fuse keep-out (cells, rows and
# obstructions on M1 to M4) and the routing layers of the flow's scripts.
# Placement status, wires, scan chains, the SLVT share and spares are judged on
# the placed bank in CI and on both levels as routed in make signoff.
TOP_FP_CHECK_DIR := build/ci/top_floorplan
TOP_FP_CHECK_LEF := $(TOP_FP_CHECK_DIR)/bank/apc_bank.lef
TOP_FP_CHECK = CHECK_LEVEL=apc_top CHECK_STAGE=floorplan CHECK_DB=$(TOP_FP_CHECK_DIR)/2_floorplan.odb \
  CHECK_FLOORPLAN_DB=$(TOP_FP_CHECK_DIR)/2_floorplan.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

$(eval $(call TOP_STAMP_RULE,top_floorplan_check,$(STAMPS)/top_synth.sum $(STAMPS)/bank_floorplan.sum,flow/apc_top/floorplan.tcl flow/apc_top/pins.tcl flow/scan_swap.tcl scripts/bank_floorplan_abstract.tcl))

# The ORFS settings of the top's synthesis name its own bank view, so a copy of
# them names the abstract instead.
$(TOP_FP_CHECK_DIR)/2_floorplan.odb: $(STAMPS)/top_floorplan_check.sum | $(BANK_DIR)/2_floorplan.odb $(TOP_SYNTH)/1_2_yosys.v
	rm -rf $(TOP_FP_CHECK_DIR)
	mkdir -p $(TOP_FP_CHECK_DIR)/logs
	BANK_FLOORPLAN_DB=$(BANK_DIR)/2_floorplan.odb ABSTRACT_LEF=$(TOP_FP_CHECK_LEF) \
	  openroad -exit -no_init -threads 1 scripts/bank_floorplan_abstract.tcl 2>&1 | tee $(TOP_FP_CHECK_DIR)/logs/abstract.log
	sed 's|^set env(TOP_BANK_LEF) .*|set env(TOP_BANK_LEF) "$(TOP_FP_CHECK_LEF)"|' $(TOP_VARS) > $(TOP_FP_CHECK_DIR)/vars.tcl
	test $$(grep -c '^set env(TOP_BANK_LEF) "$(TOP_FP_CHECK_LEF)"$$' $(TOP_FP_CHECK_DIR)/vars.tcl) -eq 1
	TOP_DIR=$(TOP_FP_CHECK_DIR) TOP_VARS=$(TOP_FP_CHECK_DIR)/vars.tcl TOP_BANK_LEF=$(TOP_FP_CHECK_LEF) \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/apc_top/floorplan.tcl 2>&1 | tee $(TOP_FP_CHECK_DIR)/logs/floorplan.log

check-floorplan-top: $(TOP_FP_CHECK_DIR)/2_floorplan.odb
	$(TOP_FP_CHECK) | tee build/check_floorplan_top.log

# The check must name each of four faults in a broken top on a line of its own.
check-floorplan-top-selftest: $(TOP_FP_CHECK_DIR)/2_floorplan.odb
	! CHECK_CHANGE=tests/cases/floorplan_bad_top.tcl $(TOP_FP_CHECK) | tee build/check_floorplan_top_selftest.log
	grep -q "^FAIL 1 cells in the keep-out " build/check_floorplan_top_selftest.log
	grep -q "^FAIL keep-out blocked on M2$$" build/check_floorplan_top_selftest.log
	grep -q "^FAIL venue ports in order, out of order: {3}$$" build/check_floorplan_top_selftest.log
	grep -q "^FAIL 1 pins off their edge .*s_axi_awaddr" build/check_floorplan_top_selftest.log
	test $$(grep -c "^FAIL" build/check_floorplan_top_selftest.log) -eq 4

# BOOKING SELECT CHECK
# Both select nets of each booking mux must stay apart for the B stepping's clamp.
CHECK_SELECTS = CHECK_DB=$(BANK_DIR)/$(1) openroad -exit -no_init -threads 1 scripts/check_book_selects.tcl

CHECK_SELECTS_DB ?= 3_place_global.odb
check-book-selects: $(BANK_DIR)/$(CHECK_SELECTS_DB)
	$(call CHECK_SELECTS,$(CHECK_SELECTS_DB))

check-book-selects-selftest: $(BANK_DIR)/3_place_global.odb
	! CHECK_CHANGE=tests/cases/book_selects_merged.tcl $(call CHECK_SELECTS,3_place_global.odb) \
	  | tee build/check_book_selects_selftest.log
	grep -q "FAIL u_check.u_book_buy" build/check_book_selects_selftest.log

# FOUR-STATE RESET CHECK
# No control output may be unknown once reset has acted, in Icarus on the RTL.
check-reset-xcheck:
	bash scripts/reset_xcheck.sh rtl

# The check must fail on a top whose ready comes from a flop without reset.
check-reset-xcheck-selftest:
	! bash scripts/reset_xcheck.sh bad
	grep -q "X-CHECK FAIL" build/xcheck/bad.log

# The same testbench on the layout netlists, the top with its four banks filled
# in. The databases are read as they stand and must exist.
XCHECK_BANK_DB ?= build/flow/apc_bank/6_final.odb
XCHECK_TOP_DB ?= build/flow/apc_top/6_final.odb
XCHECK_NETLIST = XCHECK_BANK_DB=$(XCHECK_BANK_DB) XCHECK_TOP_DB=$(XCHECK_TOP_DB) bash scripts/reset_xcheck.sh

.PHONY: check-reset-xcheck-netlist check-reset-xcheck-netlist-selftest

check-reset-xcheck-netlist:
	$(XCHECK_NETLIST) netlist

# The check must fail on a top netlist whose read ready flop holds its own output.
check-reset-xcheck-netlist-selftest:
	! $(XCHECK_NETLIST) netlist-bad
	grep -q "^X-CHECK FAIL after reset .* ar x r [01]$$" build/xcheck/netlist-bad.log

# SPARE MAP SELF-TEST
# The map must list a logic input that is tied low on a group's tie net, and
# stop on a spare gate of another group on that net.
.PHONY: spare-map-selftest
spare-map-selftest: $(BANK_DIR)/3_place_global.odb
	mkdir -p build/spare_map_selftest
	rm -f build/spare_map_selftest/*
	SPARE_MAP_DB=$(BANK_DIR)/3_place_global.odb SPARE_MAP_CSV=build/spare_map_selftest/load.csv \
	  SPARE_MAP_CHANGE=tests/cases/spare_map_logic_load.tcl openroad -exit -no_init -threads 1 scripts/spare_map.tcl \
	  | tee build/spare_map_selftest/load.log
	test $$(grep -c "^load,spare_00,.*/A,NAND2x.*,tied low,,,$$" build/spare_map_selftest/load.csv) -eq 1
	grep -q "^cell,spare_00,spare_00_tie,.*,used,,,$$" build/spare_map_selftest/load.csv
	! SPARE_MAP_DB=$(BANK_DIR)/3_place_global.odb SPARE_MAP_CSV=build/spare_map_selftest/bad.csv \
	  SPARE_MAP_CHANGE=tests/cases/spare_map_cross_group.tcl openroad -exit -no_init -threads 1 scripts/spare_map.tcl \
	  | tee build/spare_map_selftest/bad.log
	grep -q "^SPARE MAP FAIL spare_01_nand2_0/A is on the tie net of spare_00 but is not in that group$$" \
	  build/spare_map_selftest/bad.log
	test $$(grep -c "^SPARE MAP FAIL" build/spare_map_selftest/bad.log) -eq 1
	test ! -e build/spare_map_selftest/bad.csv
