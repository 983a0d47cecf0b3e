CHECKS_DIR := build/checks
CHECK_BANK_DB ?= build/flow/apc_bank/3_place.odb
CHECK_TOP_DB ?= build/flow/apc_top/3_place.odb

.PHONY: check-scan-shift check-scan-shift-selftest check-flat-timing check-flat-timing-selftest \
  check-reserves check-reserves-selftest check-route-diff-selftest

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

# B STEPPING RESERVES
# Setup slack at SS on the routed databases with their extracted parasitics,
# against the 80 ps that the B stepping's two changes need: the paths through
# the bank's four booking selects; in each of the top's 8 ports the
# local-reject, bank-valid and reason paths into the route register and every
# path through the disabled reject and the stage 2 opcode bits, clock gate
# enables included; and the bridge's control write terms and read data bit 1.
# A select net, register group or timed path that is not found fails. Both
# levels run at both speed grades even when one fails.
RESERVES_BANK_DB ?= build/flow/apc_bank/6_final.odb
RESERVES_BANK_SPEF ?= build/flow/apc_bank/6_final.spef
RESERVES_TOP_DB ?= build/flow/apc_top/6_final.odb
RESERVES_TOP_SPEF ?= build/flow/apc_top/6_final.spef
RESERVES_BANK_LIB ?= build/flow/apc_bank/views/apc_bank_slow.lib
RESERVES_THREADS ?= 4
# $(call RESERVES,level,database,SPEF,ORFS settings)
RESERVES = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SPEF=$(3) CHECK_VARS=$(4) CHECK_BANK_LIB=$(RESERVES_BANK_LIB) \
  CHECK_GRADE=$(or $(5),850) openroad -exit -no_init -threads $(RESERVES_THREADS) scripts/check_reserves.tcl

check-reserves:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	CHECK_CHANGE= $(call RESERVES,apc_bank,$(RESERVES_BANK_DB),$(RESERVES_BANK_SPEF),$(BANK_VARS)) \
	  | tee $(CHECKS_DIR)/reserves_apc_bank.log || status=1; \
	CHECK_CHANGE= $(call RESERVES,apc_top,$(RESERVES_TOP_DB),$(RESERVES_TOP_SPEF),$(TOP_VARS)) \
	  | tee $(CHECKS_DIR)/reserves_apc_top.log || status=1; \
	CHECK_CHANGE= $(call RESERVES,apc_bank,$(RESERVES_BANK_DB),$(RESERVES_BANK_SPEF),$(BANK_VARS),900) \
	  | tee $(CHECKS_DIR)/reserves_900_apc_bank.log || status=1; \
	CHECK_CHANGE= $(call RESERVES,apc_top,$(RESERVES_TOP_DB),$(RESERVES_TOP_SPEF),$(TOP_VARS),900) \
	  | tee $(CHECKS_DIR)/reserves_900_apc_top.log || status=1; \
	exit $$status

# The check must fail on a bank whose select u_check.select_new_buy has 250 ps
# more wire delay and whose select u_check.select_old_buy is not found, on a
# top whose port 3 reason nets have 500 ps more and whose port 5 local-reject
# register is not found, and on a top whose port 2 credit request reads the
# disabled reject with 400 ps more, so that the stall path into a clock gate
# fails. The gate moved onto the disabled reject may also carry port 2's
# bank-valid path (clean-17), so only port 2 may fail there. The groups left
# as they are must still pass. A grade other than 850
# or 900 MHz stops the check.
check-reserves-selftest:
	mkdir -p $(CHECKS_DIR)
	! CHECK_CHANGE=tests/cases/reserves_slow_select_bank.tcl \
	  $(call RESERVES,apc_bank,$(RESERVES_BANK_DB),$(RESERVES_BANK_SPEF),$(BANK_VARS)) \
	  | tee $(CHECKS_DIR)/reserves_selftest_apc_bank.log
	grep -Eq "^reserve: apc_bank select_new_buy -?[0-9.]+ ps FAIL " $(CHECKS_DIR)/reserves_selftest_apc_bank.log
	grep -q "^reserve: apc_bank select_old_buy none ps FAIL net u_check.select_old_buy not found" \
	  $(CHECKS_DIR)/reserves_selftest_apc_bank.log
	test $$(grep -Ec "^reserve: apc_bank select_(new|old)_sell [0-9.]+ ps PASS " \
	  $(CHECKS_DIR)/reserves_selftest_apc_bank.log) -eq 2
	grep -q "^RESERVES FAIL 2$$" $(CHECKS_DIR)/reserves_selftest_apc_bank.log
	! CHECK_CHANGE=tests/cases/reserves_slow_reason_top.tcl \
	  $(call RESERVES,apc_top,$(RESERVES_TOP_DB),$(RESERVES_TOP_SPEF),$(TOP_VARS)) \
	  | tee $(CHECKS_DIR)/reserves_selftest_apc_top.log
	grep -Eq "^reserve: apc_top port3/reason -?[0-9.]+ ps FAIL " $(CHECKS_DIR)/reserves_selftest_apc_top.log
	grep -q "^reserve: apc_top port5/local-reject none ps FAIL 0 registers" $(CHECKS_DIR)/reserves_selftest_apc_top.log
	test $$(grep -Ec "^reserve: apc_top (port[0-7]|bridge)/[a-z0-9-]+ [0-9.]+ ps PASS " \
	  $(CHECKS_DIR)/reserves_selftest_apc_top.log) -eq 40
	grep -q "^RESERVES FAIL 2$$" $(CHECKS_DIR)/reserves_selftest_apc_top.log
	! CHECK_CHANGE=tests/cases/reserves_stall_path_top.tcl \
	  $(call RESERVES,apc_top,$(RESERVES_TOP_DB),$(RESERVES_TOP_SPEF),$(TOP_VARS)) \
	  | tee $(CHECKS_DIR)/reserves_selftest_stall_apc_top.log
	grep -Eq "^reserve: apc_top port2/disabled-net -?[0-9.]+ ps FAIL from .* to g_port\[2\]\.u_port\.[^ ]+$$" \
	  $(CHECKS_DIR)/reserves_selftest_stall_apc_top.log
	test $$(grep -Ec "^reserve: apc_top (port[013-7]|bridge)/[a-z0-9-]+ [0-9.]+ ps PASS " \
	  $(CHECKS_DIR)/reserves_selftest_stall_apc_top.log) -eq 37
	test $$(grep -c "^reserve: .* FAIL" $(CHECKS_DIR)/reserves_selftest_stall_apc_top.log) -eq \
	  $$(grep -c "^reserve: apc_top port2/.* FAIL" $(CHECKS_DIR)/reserves_selftest_stall_apc_top.log)
	grep -q "^RESERVES FAIL [12]$$" $(CHECKS_DIR)/reserves_selftest_stall_apc_top.log
	! CHECK_CHANGE= $(call RESERVES,apc_bank,$(RESERVES_BANK_DB),$(RESERVES_BANK_SPEF),$(BANK_VARS),800) \
	  | tee $(CHECKS_DIR)/reserves_selftest_grade.log
	grep -q "^reserves: FAIL CHECK_GRADE must be 850 or 900, not 800$$" $(CHECKS_DIR)/reserves_selftest_grade.log

# ROUTE COMPARISON
# The comparison of a rerouted DEF with its base must fail on a net that
# changed outside the list of rerouted nets.
check-route-diff-selftest:
	mkdir -p $(CHECKS_DIR)
	! python3 flow/route_diff.py --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --nets tests/cases/route_diff_unlisted_nets.txt tests/cases/route_diff_unlisted_base.def \
	  tests/cases/route_diff_unlisted_new.def | tee $(CHECKS_DIR)/route_diff_selftest.log
	grep -q "FAIL nets outside the list changed: moved_net" $(CHECKS_DIR)/route_diff_selftest.log

# HOLD CELL CENSUS
# The hold repair's cells of each level by the stage that added them and the
# class of endpoint that each serves, with their area (scripts/hold_census.tcl),
# on the stage databases of the flow. CENSUS_BANK_DIR and CENSUS_TOP_DIR name
# other build folders, for an earlier release's databases.
CENSUS_BANK_DIR ?= build/flow/apc_bank
CENSUS_TOP_DIR ?= build/flow/apc_top
CENSUS_OUT ?= $(CHECKS_DIR)/hold_census
CENSUS_STAGES = cts=$(1)/4_cts.odb route_global=$(1)/5_route_global.odb route=$(1)/5_route.odb \
  repair=$(1)/5_route_repair.odb final=$(1)/6_final.odb
.PHONY: hold-census hold-census-selftest
hold-census:
	mkdir -p $(CENSUS_OUT)
	status=0; \
	CENSUS_LEVEL=apc_bank CENSUS_STAGES="$(call CENSUS_STAGES,$(CENSUS_BANK_DIR))" CENSUS_OUT=$(CENSUS_OUT)/apc_bank \
	  openroad -exit -no_init scripts/hold_census.tcl | tee $(CENSUS_OUT)/apc_bank.log; \
	grep -q "^hold_census: PASS" $(CENSUS_OUT)/apc_bank.log || status=1; \
	CENSUS_LEVEL=apc_top CENSUS_STAGES="$(call CENSUS_STAGES,$(CENSUS_TOP_DIR))" CENSUS_OUT=$(CENSUS_OUT)/apc_top \
	  openroad -exit -no_init scripts/hold_census.tcl | tee $(CENSUS_OUT)/apc_top.log; \
	grep -q "^hold_census: PASS" $(CENSUS_OUT)/apc_top.log || status=1; \
	exit $$status

# The census must stop on a database of the other level, and on a cell named
# by the hold repair that drives nothing. It runs on the placed bank, so that
# CI can run it.
hold-census-selftest: $(BANK_DIR)/3_place_global.odb
	mkdir -p $(CHECKS_DIR)
	! CENSUS_LEVEL=apc_top CENSUS_STAGES="placed=$(BANK_DIR)/3_place_global.odb" \
	  CENSUS_OUT=$(CHECKS_DIR)/census_selftest/level openroad -exit -no_init scripts/hold_census.tcl \
	  | tee $(CHECKS_DIR)/census_selftest_level.log
	grep -q "^hold_census: FAIL .*3_place_global.odb (placed) holds apc_bank, not apc_top$$" \
	  $(CHECKS_DIR)/census_selftest_level.log
	! CENSUS_LEVEL=apc_bank CENSUS_STAGES="placed=$(BANK_DIR)/3_place_global.odb" \
	  CENSUS_CHANGE=tests/cases/census_dangling_hold.tcl \
	  CENSUS_OUT=$(CHECKS_DIR)/census_selftest/dangling openroad -exit -no_init scripts/hold_census.tcl \
	  | tee $(CHECKS_DIR)/census_selftest_dangling.log
	grep -q "^hold_census: FAIL hold999999 drives nothing$$" $(CHECKS_DIR)/census_selftest_dangling.log
	! grep -q "^hold_census: PASS" $(CHECKS_DIR)/census_selftest_dangling.log

# POWER SPLIT
# The sign-off power of each level by clock network, hold cells, other
# standard cells and macros (scripts/power_split.py), from the census's cell
# kinds and the sign-off run's power of each instance. The split must fail on
# an instance whose power it cannot read.
.PHONY: power-split-selftest
power-split-selftest:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/power_split.py --cells tests/cases/power_split_cells.tsv \
	  --power tests/cases/power_split_unread_total.tsv --out $(CHECKS_DIR)/power_split_selftest.tsv \
	  | tee $(CHECKS_DIR)/power_split_selftest.log
	grep -q "^power_split: FAIL .*power_split_unread_total.tsv line 4: total 'n/a' is not a number$$" \
	  $(CHECKS_DIR)/power_split_selftest.log

# The bank view's scan input slew limit (flow/scan_input_slew.tcl) must stop
# on a view that lacks one of the four scan inputs.
.PHONY: scan-input-slew-selftest
scan-input-slew-selftest:
	mkdir -p $(CHECKS_DIR)
	cp tests/cases/view_three_scan_inputs.lib $(CHECKS_DIR)/scan_input_slew_selftest.lib
	! echo 'source flow/scan_input_slew.tcl; scan_input_slew::apply $(CHECKS_DIR)/scan_input_slew_selftest.lib' \
	  | tclsh 2>&1 | tee $(CHECKS_DIR)/scan_input_slew_selftest.log | grep -q "^scan_input_slew: max_transition"
	grep -q "^scan_input_slew: 3 scan inputs found in .*scan_input_slew_selftest.lib, not 4" \
	  $(CHECKS_DIR)/scan_input_slew_selftest.log

# HOLD AND POWER REPORT
# The census of both levels and the split of their sign-off power, from the
# base's sign-off runs at both speed grades. The top's split replaces each bank by the bank's own.
SPLIT_SIGNOFF ?= build/signoff
.PHONY: hold-report
hold-report: hold-census
	python3 scripts/power_split.py --cells $(CENSUS_OUT)/apc_bank/cells.tsv \
	  --power $(SPLIT_SIGNOFF)/apc_bank-base/power/instances.tsv --report $(SPLIT_SIGNOFF)/apc_bank-base/report.json \
	  --limits signoff/apc_bank.limits.toml --out $(CENSUS_OUT)/apc_bank/power_split.tsv
	python3 scripts/power_split.py --cells $(CENSUS_OUT)/apc_top/cells.tsv \
	  --power $(SPLIT_SIGNOFF)/apc_top-base/power/instances.tsv --report $(SPLIT_SIGNOFF)/apc_top-base/report.json \
	  --limits signoff/apc_top.limits.toml --expand apc_bank=$(CENSUS_OUT)/apc_bank/power_split.tsv \
	  --out $(CENSUS_OUT)/apc_top/power_split.tsv
	python3 scripts/power_split.py --cells $(CENSUS_OUT)/apc_bank/cells.tsv \
	  --power $(SPLIT_SIGNOFF)/apc_bank_900-base/power/instances.tsv \
	  --report $(SPLIT_SIGNOFF)/apc_bank_900-base/report.json \
	  --limits signoff/apc_bank_900.limits.toml --out $(CENSUS_OUT)/apc_bank/power_split_900.tsv
	python3 scripts/power_split.py --cells $(CENSUS_OUT)/apc_top/cells.tsv \
	  --power $(SPLIT_SIGNOFF)/apc_top_900-base/power/instances.tsv --report $(SPLIT_SIGNOFF)/apc_top_900-base/report.json \
	  --limits signoff/apc_top_900.limits.toml --expand apc_bank=$(CENSUS_OUT)/apc_bank/power_split_900.tsv \
	  --out $(CENSUS_OUT)/apc_top/power_split_900.tsv

# MACRO CLOCK PIN SLEW
# The map SRAMs' and banks' clock pins at TT on the extracted top, at most
# 60 ps, which the sign-off's slew check leaves out. The check must fail once
# port 3's SRAM is fed by a BUFx2 in place of its BUFx4.
MACRO_SLEW_DB ?= build/flow/apc_top/6_final.odb
MACRO_SLEW_SPEF ?= build/flow/apc_top/6_final.spef
MACRO_SLEW_BANK_LIB ?= build/flow/apc_bank/views/apc_bank_typical.lib
MACRO_SLEW = MACRO_SLEW_DB=$(MACRO_SLEW_DB) MACRO_SLEW_SPEF=$(MACRO_SLEW_SPEF) MACRO_SLEW_VARS=$(TOP_VARS) \
  MACRO_SLEW_BANK_LIB=$(MACRO_SLEW_BANK_LIB) openroad -exit -no_init -threads 2 scripts/macro_clock_slew.tcl

.PHONY: check-macro-clock-slew check-macro-clock-slew-selftest
check-macro-clock-slew:
	mkdir -p $(CHECKS_DIR)
	MACRO_SLEW_CHANGE= $(MACRO_SLEW) | tee $(CHECKS_DIR)/macro_clock_slew$(MACRO_SLEW_LABEL).log

check-macro-clock-slew-selftest:
	mkdir -p $(CHECKS_DIR)
	! MACRO_SLEW_CHANGE=tests/cases/macro_clock_slew_weak_feed.tcl $(MACRO_SLEW) \
	  | tee $(CHECKS_DIR)/macro_clock_slew_selftest.log
	grep -q "^macro_clock_slew: g_port\[3\]\.u_port\.u_map\.u_macro/clk [0-9.]* ps FAIL$$" \
	  $(CHECKS_DIR)/macro_clock_slew_selftest.log
	test $$(grep -c " ps PASS$$" $(CHECKS_DIR)/macro_clock_slew_selftest.log) -eq 11
	grep -q "^MACRO CLOCK SLEW FAIL 1$$" $(CHECKS_DIR)/macro_clock_slew_selftest.log

# PATH CLASSES
# The worst setup path at SS of each path class of a level, written to its
# reports folder (a report, not a check). CLASS_DB and CLASS_SPEF choose the
# stage; "placement" takes the placement estimate.
BANK_CLASS_DB ?= $(BANK_DIR)/6_final.odb
BANK_CLASS_SPEF ?= $(BANK_DIR)/6_final.spef
TOP_CLASS_DB ?= $(TOP_DIR)/5_route_global.odb
TOP_CLASS_SPEF ?= placement
.PHONY: bank-path-classes top-path-classes
bank-path-classes:
	CLASS_LEVEL=apc_bank CLASS_DB=$(BANK_CLASS_DB) CLASS_SPEF=$(BANK_CLASS_SPEF) \
	  openroad -exit -no_init -threads 2 scripts/path_classes.tcl

top-path-classes:
	CLASS_LEVEL=apc_top CLASS_DB=$(TOP_CLASS_DB) CLASS_SPEF=$(TOP_CLASS_SPEF) \
	  openroad -exit -no_init -threads 2 scripts/path_classes.tcl
