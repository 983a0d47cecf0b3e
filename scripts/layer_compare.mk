# LAYER COMPARISON
# Layer-by-layer GDS comparison of the B stepping against the base (the
# specification, section B stepping): only metal and via layers may differ,
# and no instance may be added, moved, resized or removed.
# scripts/layer_compare.py says what is compared and how layers are classed.
# The GDS files are read as they stand and must exist; the check starts no
# flow. It runs in LAYER_JOBS processes of one thread each.
#
#   make layer-compare LAYER_BASE_GDS=base.gds LAYER_B_GDS=b.gds LAYER_TOP=apc_top \
#     LAYER_REPORT=build/layer_compare/apc_top.rpt
LAYER_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_JOBS ?= 2
LAYER_BASE_GDS ?=
LAYER_B_GDS ?=
LAYER_TOP ?=
LAYER_REPORT ?= build/layer_compare/$(LAYER_TOP).rpt
LAYER_COMPARE = FLOW_HOME=$(FLOW_HOME) $(LAYER_PYTHON) scripts/layer_compare.py --jobs $(LAYER_JOBS)

.PHONY: layer-compare layer-compare-selftest

layer-compare:
	@test -n "$(LAYER_BASE_GDS)" -a -n "$(LAYER_B_GDS)" -a -n "$(LAYER_TOP)" || \
	  { echo "LAYER COMPARE FAIL: layers not compared; LAYER_BASE_GDS, LAYER_B_GDS and LAYER_TOP must be given"; \
	    exit 1; }
	$(LAYER_COMPARE) --base $(LAYER_BASE_GDS) --b $(LAYER_B_GDS) --top $(LAYER_TOP) --report $(LAYER_REPORT)

# The check must fail on a B layout with one placed cell moved by one site and
# on one with one gate (poly) rectangle added, and pass one with one M4
# rectangle added and one with one routing via instance added.
# tests/cases/layer_compare_bad.py derives the four layouts from
# LAYER_SELFTEST_GDS at run time.
LAYER_SELFTEST_GDS ?= build/flow/apc_bank/6_final.gds
LAYER_SELFTEST_TOP ?= apc_bank
LAYER_SELFTEST_DIR ?= build/layer_compare/selftest_$(LAYER_SELFTEST_TOP)
LAYER_BAD = FLOW_HOME=$(FLOW_HOME) $(LAYER_PYTHON) tests/cases/layer_compare_bad.py \
  --base $(LAYER_SELFTEST_GDS) --top $(LAYER_SELFTEST_TOP)
LAYER_SELF = $(LAYER_COMPARE) --base $(LAYER_SELFTEST_GDS) --top $(LAYER_SELFTEST_TOP) \
  --b $(LAYER_SELFTEST_DIR)/$(1).gds --report $(LAYER_SELFTEST_DIR)/$(1).rpt

layer-compare-selftest:
	test -f $(LAYER_SELFTEST_GDS)
	mkdir -p $(LAYER_SELFTEST_DIR)
	rm -f $(LAYER_SELFTEST_DIR)/*.gds $(LAYER_SELFTEST_DIR)/*.rpt
	$(LAYER_BAD) --variant move --out $(LAYER_SELFTEST_DIR)/move.gds
	$(LAYER_BAD) --variant poly --out $(LAYER_SELFTEST_DIR)/poly.gds
	$(LAYER_BAD) --variant metal --out $(LAYER_SELFTEST_DIR)/metal.gds
	$(LAYER_BAD) --variant via --out $(LAYER_SELFTEST_DIR)/via.gds
	! $(call LAYER_SELF,move) > $(LAYER_SELFTEST_DIR)/move.log
	grep -q "^INSTANCE MOVED $(LAYER_SELFTEST_TOP)/" $(LAYER_SELFTEST_DIR)/move.rpt
	grep -Eq "^7/0 +GATE +base .* DIFFERS \(base layer\)$$" $(LAYER_SELFTEST_DIR)/move.rpt
	tail -n 1 $(LAYER_SELFTEST_DIR)/move.rpt \
	  | grep -Eq "^LAYER COMPARE FAIL: [1-9][0-9]* base layers differ; placement differences: 1$$"
	! $(call LAYER_SELF,poly) > $(LAYER_SELFTEST_DIR)/poly.log
	grep -Eq "^7/0 +GATE +base +[0-9]+ +[0-9]+ +[1-9][0-9]* .* DIFFERS \(base layer\)$$" $(LAYER_SELFTEST_DIR)/poly.rpt
	tail -n 1 $(LAYER_SELFTEST_DIR)/poly.rpt | grep -q "^LAYER COMPARE FAIL: 1 base layers differ$$"
	$(call LAYER_SELF,metal) > $(LAYER_SELFTEST_DIR)/metal.log
	grep -Eq "^40/0 +M4 +metal/via +[0-9]+ +[0-9]+ +[1-9][0-9]* .* differs \(metal/via\)$$" \
	  $(LAYER_SELFTEST_DIR)/metal.rpt
	tail -n 1 $(LAYER_SELFTEST_DIR)/metal.rpt | grep -q "^LAYER COMPARE PASS$$"
	$(call LAYER_SELF,via) > $(LAYER_SELFTEST_DIR)/via.log
	grep -Eq "^[0-9]+/[0-9]+ +[^ ]+ +metal/via +[0-9]+ +[0-9]+ +[1-9][0-9]* .* differs \(metal/via\)$$" \
	  $(LAYER_SELFTEST_DIR)/via.rpt
	grep -q "^placements in $(LAYER_SELFTEST_TOP): .*, 0 differ$$" $(LAYER_SELFTEST_DIR)/via.rpt
	tail -n 1 $(LAYER_SELFTEST_DIR)/via.rpt | grep -q "^LAYER COMPARE PASS$$"
	@echo "LAYER COMPARE SELFTEST PASS: move and poly fail, metal and via pass ($(LAYER_SELFTEST_DIR))"
