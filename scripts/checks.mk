CHECKS_DIR := build/checks
CHECK_BANK_DB ?= build/flow/apc_bank/3_place.odb
CHECK_TOP_DB ?= build/flow/apc_top/3_place.odb

.PHONY: check-scan-shift check-scan-shift-selftest check-flat-timing check-flat-timing-selftest

# The checks read the databases as they stand and fail when one is missing,
# rather than start the flow.

# SCAN SHIFT
# Every chain of both levels shifts a pattern in Verilator, and its length and
# polarity must equal the chain traced in the same netlist. Give the routed
# databases as CHECK_BANK_DB and CHECK_TOP_DB once they exist.
check-scan-shift:
	python3 scripts/scan_shift.py --bank-db $(CHECK_BANK_DB) --top-db $(CHECK_TOP_DB) --threads 3 \
	  --out $(CHECKS_DIR)/scan_shift

# The check must fail on a bank whose chain 2 has one open scan input, and
# still pass the other chains.
check-scan-shift-selftest:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/scan_shift.py --levels apc_bank --bank-db $(CHECK_BANK_DB) --threads 3 \
	  --change tests/cases/scan_broken_chain.tcl --out $(CHECKS_DIR)/scan_shift_selftest \
	  | tee $(CHECKS_DIR)/scan_shift_selftest.log
	grep -q "apc_bank chain 2: FAIL traced chain is broken" $(CHECKS_DIR)/scan_shift_selftest.log
	grep -q "apc_bank chain 2: FAIL no pattern" $(CHECKS_DIR)/scan_shift_selftest.log
	test $$(grep -c "apc_bank chain [013]: shifted length" $(CHECKS_DIR)/scan_shift_selftest.log) -eq 3

# FLAT TIMING
# sta on the top and bank netlists, linked as modules, in both modes at both
# corners. FLAT_SPEF=required reads FLAT_TOP_SPEF and FLAT_BANK_SPEF, and the
# routed databases are given as CHECK_BANK_DB and CHECK_TOP_DB.
FLAT_SPEF ?= none
check-flat-timing:
	FLAT_BANK_DB=$(CHECK_BANK_DB) FLAT_TOP_DB=$(CHECK_TOP_DB) FLAT_SPEF=$(FLAT_SPEF) FLAT_JOBS=3 \
	  FLAT_OUT=$(CHECKS_DIR)/flat_timing bash scripts/flat_timing.sh

# The check must fail on banks that link to no netlist, and on a required SPEF
# that is missing.
check-flat-timing-selftest:
	mkdir -p $(CHECKS_DIR)
	! FLAT_TOP_DB=$(CHECK_TOP_DB) FLAT_BANK_NETLIST=tests/cases/flat_timing_stale_bank.v FLAT_MODES=func \
	  FLAT_CORNERS=slow FLAT_OUT=$(CHECKS_DIR)/flat_timing_selftest/unlinked bash scripts/flat_timing.sh \
	  | tee $(CHECKS_DIR)/flat_timing_selftest_unlinked.log
	grep -q "FLAT func slow FAIL .* cells without a timing view: u_bank0" $(CHECKS_DIR)/flat_timing_selftest_unlinked.log
	! FLAT_TOP_DB=$(CHECK_TOP_DB) FLAT_BANK_DB=$(CHECK_BANK_DB) FLAT_SPEF=required \
	  FLAT_TOP_SPEF=$(CHECKS_DIR)/flat_timing_selftest/absent_top.spef \
	  FLAT_BANK_SPEF=$(CHECKS_DIR)/flat_timing_selftest/absent_bank.spef FLAT_MODES=func FLAT_CORNERS=fast \
	  FLAT_OUT=$(CHECKS_DIR)/flat_timing_selftest/spef bash scripts/flat_timing.sh \
	  | tee $(CHECKS_DIR)/flat_timing_selftest_spef.log
	grep -q "FLAT func fast FAIL SPEF .*absent_top.spef is missing" $(CHECKS_DIR)/flat_timing_selftest_spef.log
