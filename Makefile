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

.PHONY: all ci signoff function model check-floorplan check-floorplan-final check-floorplan-selftest check-book-selects check-book-selects-selftest check-reset-xcheck check-reset-xcheck-selftest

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
