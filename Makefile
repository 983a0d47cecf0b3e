SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include flow/flow.mk
-include flow/apc_top/top.mk
include scripts/checks.mk

SIGNOFF_CORES ?= 4

.PHONY: all ci function model check-floorplan check-floorplan-selftest check-book-selects check-book-selects-selftest check-reset-xcheck check-reset-xcheck-selftest

all: bank-place top-place

# CI
# The test command: function checks at both levels, the bank flow through global
# placement, early sign-off of each level and the floorplan check.
ci:
	bash scripts/ci.sh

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

# The check must fail on a deliberately broken floorplan.
check-floorplan-selftest: $(BANK_DIR)/3_place_global.odb
	! CHECK_CHANGE=tests/cases/floorplan_bad_bank.tcl $(call CHECK_BANK,3_place_global.odb) \
	  | tee build/check_floorplan_selftest.log
	grep -q "FAIL position regfiles in facing columns" build/check_floorplan_selftest.log
	grep -q "FAIL 1 pins off their edge" build/check_floorplan_selftest.log

# BOOKING SELECT CHECK
# Both select nets of each booking mux must stay apart for the B stepping's clamp.
CHECK_SELECTS = CHECK_DB=$(BANK_DIR)/$(1) openroad -exit -no_init -threads 1 scripts/check_book_selects.tcl

check-book-selects: $(BANK_DIR)/3_place_global.odb
	$(call CHECK_SELECTS,3_place_global.odb)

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
