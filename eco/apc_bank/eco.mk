# B STEPPING, CHANGE 1 IN THE BANK
# The open-quantity clamp as a metal-only change of the routed bank: placed
# spares and existing cells are reconnected, the changed nets are routed again
# while every other net keeps its wiring, and the result is extracted, viewed,
# counted, timed and compared layer by layer with the base. The base's folder
# is only read.
BANK_ECO_DIR := build/eco/apc_bank
BANK_ECO_CORES := 4
BANK_ECO_SYNTH := $(BANK_ECO_DIR)/orfs/results/asap7/apc_bank/base
BANK_ECO_VIEWS := $(BANK_ECO_DIR)/views

# The bank's routing layers, as its detailed route sets them.
BANK_ECO_LAYERS := $(shell sed -n 's/^set_routing_layers -signal \([^ ]*\) -clock [^ ]*$$/\1/p' flow/route_detail.tcl)
BANK_ECO_CLOCK_LAYERS := $(shell sed -n 's/^set_routing_layers -signal [^ ]* -clock \([^ ]*\)$$/\1/p' flow/route_detail.tcl)

# The stages read the base's ORFS settings, as the top's ECO stage does.
BANK_ECO_ENV = BANK_DIR=$(BANK_ECO_DIR) BANK_VARS=$(BANK_VARS) BANK_SDC=$(BANK_SDC)
BANK_ECO_OPENROAD = openroad -exit -no_init -threads $(BANK_ECO_CORES)

# $(call BANK_ECO_STAGE,script)
BANK_ECO_STAGE = mkdir -p $(BANK_ECO_DIR)/logs && \
  $(BANK_ECO_ENV) $(BANK_ECO_OPENROAD) eco/apc_bank/$(1).tcl 2>&1 | tee $(BANK_ECO_DIR)/logs/$(1).log; \
  test $${PIPESTATUS[0]} -eq 0

# $(call BANK_ECO_COUNT,database,report)
BANK_ECO_COUNT = ECO_BASE_DB=$(BANK_ECO_DIR)/base_6_final.odb ECO_DB=$(BANK_ECO_DIR)/$(1) \
  ECO_COUNT_REPORT=$(BANK_ECO_DIR)/reports/$(2) $(BANK_ECO_OPENROAD) eco/apc_bank/count.tcl

# $(call BANK_ECO_TIMING,label,corner,database,SPEF)
BANK_ECO_TIMING = $(BANK_ECO_ENV) ECO_LABEL=$(1) ECO_CORNER=$(2) ECO_DB=$(BANK_ECO_DIR)/$(3) \
  ECO_SPEF=$(BANK_ECO_DIR)/$(4) ECO_NETS=$(BANK_ECO_DIR)/changed_nets.txt ECO_REPORTS=$(BANK_ECO_DIR)/reports \
  $(BANK_ECO_OPENROAD) eco/apc_bank/timing.tcl

.PHONY: bank-eco bank-eco-synth bank-eco-bench bank-eco-change bank-eco-route bank-eco-final bank-eco-views \
  bank-eco-count bank-eco-timing bank-eco-layers bank-eco-count-selftest bank-eco-timing-selftest
bank-eco: bank-eco-synth bank-eco-bench bank-eco-views bank-eco-count bank-eco-timing bank-eco-layers
bank-eco-synth: $(BANK_ECO_SYNTH)/1_2_yosys.v
bank-eco-bench: $(BANK_ECO_DIR)/logs/check_tb.log
bank-eco-change: $(BANK_ECO_DIR)/5_eco_connected.odb
bank-eco-route: $(BANK_ECO_DIR)/5_route.odb
bank-eco-final: $(BANK_ECO_DIR)/6_final.spef
bank-eco-views: $(BANK_ECO_VIEWS)/apc_bank.lef
bank-eco-count: $(BANK_ECO_DIR)/reports/count.rpt
bank-eco-timing: $(BANK_ECO_DIR)/reports/timing.txt
bank-eco-layers: $(BANK_ECO_DIR)/reports/layer_compare.rpt

# STAMPS
# As the flow's stages (flow/stamps.mk): each step reruns when the content of
# its inputs changes.
BANK_ECO_SETTINGS = BANK_ECO_CORES=$(BANK_ECO_CORES) BANK_ECO_LAYERS=$(BANK_ECO_LAYERS) \
  BANK_ECO_CLOCK_LAYERS=$(BANK_ECO_CLOCK_LAYERS)

$(STAMPS)/bank_eco_synth.sum: $(BANK_SOURCES) eco/apc_bank/rtl.patch eco/apc_bank/synth.sh designs/apc_bank.json \
  flow/apc_bank/config.mk flow/apc_bank/keep.tcl $(BANK_SDC_FILES) scripts/stamp.sh FORCE
	$(STAMP) $(BANK_ECO_SETTINGS)

$(STAMPS)/bank_eco_bench.sum: $(STAMPS)/bank_eco_synth.sum eco/apc_bank/check_tb.sv scripts/stamp.sh FORCE
	$(STAMP)

# $(call BANK_ECO_STAMP_RULE,stamp,upstream stamp,inputs)
define BANK_ECO_STAMP_RULE
$(STAMPS)/$(1).sum: $(STAMPS)/$(2).sum $(BANK_COMMON) $(3) scripts/stamp.sh FORCE
	$$(STAMP) $$(BANK_ECO_SETTINGS)
endef
$(eval $(call BANK_ECO_STAMP_RULE,bank_eco_change,bank_finish,eco/apc_bank/change.tcl eco/apc_bank/count.tcl \
  scripts/check_book_selects.tcl))
$(eval $(call BANK_ECO_STAMP_RULE,bank_eco_route,bank_eco_change,flow/reroute.tcl flow/reroute.sh flow/route_check.tcl flow/route_check_run.tcl flow/def_patches.py))
$(eval $(call BANK_ECO_STAMP_RULE,bank_eco_final,bank_eco_route,eco/apc_bank/finish.tcl flow/report.tcl))
$(eval $(call BANK_ECO_STAMP_RULE,bank_eco_views,bank_eco_final,flow/views.tcl))
$(eval $(call BANK_ECO_STAMP_RULE,bank_eco_count,bank_eco_final,eco/apc_bank/count.tcl))
$(eval $(call BANK_ECO_STAMP_RULE,bank_eco_timing,bank_eco_final,eco/apc_bank/timing.tcl))
$(eval $(call BANK_ECO_STAMP_RULE,bank_eco_layers,bank_eco_final,scripts/layer_compare.py flow/route_diff.py))

# SYNTHESIS
# The patched RTL, which sign-off's equivalence check compares with the layout.
$(BANK_ECO_SYNTH)/1_2_yosys.v: $(STAMPS)/bank_eco_synth.sum
	BANK_ECO_CORES=$(BANK_ECO_CORES) bash eco/apc_bank/synth.sh

# CHECK BENCH
# The clamp's unit bench on the patched copy must pass, and on the frozen RTL
# it must fail.
BANK_ECO_BENCH = iverilog -g2012 -o $(BANK_ECO_DIR)/sim/check_$(1).vvp $(2)/rtl/apc_pkg.sv $(2)/rtl/apc_book_mux.sv \
  $(2)/rtl/apc_bank_check.sv eco/apc_bank/check_tb.sv && \
  vvp -n $(BANK_ECO_DIR)/sim/check_$(1).vvp > $(BANK_ECO_DIR)/logs/check_tb_$(1).log

$(BANK_ECO_DIR)/logs/check_tb.log: $(STAMPS)/bank_eco_bench.sum | $(BANK_ECO_SYNTH)/1_2_yosys.v
	rm -f $@
	mkdir -p $(BANK_ECO_DIR)/sim $(BANK_ECO_DIR)/logs
	$(call BANK_ECO_BENCH,b,$(BANK_ECO_DIR)/rtl_b)
	tail -n 2 $(BANK_ECO_DIR)/logs/check_tb_b.log
	grep -q '^PASS check_tb' $(BANK_ECO_DIR)/logs/check_tb_b.log
	$(call BANK_ECO_BENCH,base,.)
	tail -n 2 $(BANK_ECO_DIR)/logs/check_tb_base.log
	grep -q '^FAIL check_tb' $(BANK_ECO_DIR)/logs/check_tb_base.log
	cat $(BANK_ECO_DIR)/logs/check_tb_b.log $(BANK_ECO_DIR)/logs/check_tb_base.log > $@

# CHANGE
# The routed base is copied in and changed. The count runs here already, so
# that a change over its budget never reaches the router, and both booking
# selects of each mux must still come from nets of their own.
$(BANK_ECO_DIR)/5_eco_connected.odb: $(STAMPS)/bank_eco_change.sum | $(BANK_DIR)/6_final.gds
	rm -rf $(BANK_ECO_DIR)/reports $@ $(BANK_ECO_DIR)/changed_nets.txt
	mkdir -p $(BANK_ECO_DIR)/logs $(BANK_ECO_DIR)/reports
	for file in odb def spef gds; do cp $(BANK_DIR)/6_final.$$file $(BANK_ECO_DIR)/base_6_final.$$file || exit 1; done
	$(call BANK_ECO_STAGE,change)
	$(call BANK_ECO_COUNT,5_eco_connected.odb,count_connected.rpt) 2>&1 | tee $(BANK_ECO_DIR)/logs/count_connected.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	CHECK_DB=$@ $(BANK_ECO_OPENROAD) scripts/check_book_selects.tcl 2>&1 | tee $(BANK_ECO_DIR)/logs/check_book_selects.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

# DETAILED ROUTE
# Only the changed nets are routed, around the wiring of every other net, on
# the bank's own layers. Any violation left fails the step.
$(BANK_ECO_DIR)/5_route.odb: $(STAMPS)/bank_eco_route.sum | $(BANK_ECO_DIR)/5_eco_connected.odb
	rm -f $@
	test -n "$(BANK_ECO_LAYERS)" -a -n "$(BANK_ECO_CLOCK_LAYERS)" || \
	  { echo "eco: no routing layers found in flow/route_detail.tcl"; exit 1; }
	mkdir -p $(BANK_ECO_DIR)/logs $(BANK_ECO_DIR)/reports/route
	REROUTE_IN=$(BANK_ECO_DIR)/5_eco_connected.odb REROUTE_NETS=$(BANK_ECO_DIR)/changed_nets.txt REROUTE_OUT=$@ \
	  REROUTE_REPORTS=$(BANK_ECO_DIR)/reports/route REROUTE_LAYERS=$(BANK_ECO_LAYERS) \
	  REROUTE_CLOCK_LAYERS=$(BANK_ECO_CLOCK_LAYERS) THREADS=$(BANK_ECO_CORES) bash flow/reroute.sh \
	  2>&1 | tee $(BANK_ECO_DIR)/logs/route.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	test -f $@

# FINAL
# DEF, GDS and SPEF of the routed change, as the base's final stage writes
# them. The SPEF is written last.
$(BANK_ECO_DIR)/6_final.spef: $(STAMPS)/bank_eco_final.sum | $(BANK_ECO_DIR)/5_route.odb
	rm -f $(BANK_ECO_DIR)/6_final.*
	$(call BANK_ECO_STAGE,finish)

# VIEWS
# The base's view script on the changed bank, one session a corner, for the
# top's B revision.
$(BANK_ECO_VIEWS)/apc_bank.lef: $(STAMPS)/bank_eco_views.sum | $(BANK_ECO_DIR)/6_final.spef
	rm -rf $(BANK_ECO_VIEWS)
	mkdir -p $(BANK_ECO_VIEWS) $(BANK_ECO_DIR)/logs
	for corner in slow fast typical; do \
	  BANK_CORNER=$$corner $(BANK_ECO_ENV) $(BANK_ECO_OPENROAD) flow/views.tcl \
	    2>&1 | tee $(BANK_ECO_DIR)/logs/views_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# GATE AND FLOP COUNT
# The final change against the base: spares put to use, and no cell added,
# removed, resized or moved. Over 30 gates or one flop fails.
$(BANK_ECO_DIR)/reports/count.rpt: $(STAMPS)/bank_eco_count.sum | $(BANK_ECO_DIR)/6_final.spef
	$(call BANK_ECO_COUNT,6_final.odb,count.rpt) 2>&1 | tee $(BANK_ECO_DIR)/logs/count.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

# The count must fail once 31 more gates and 2 more flops are in use.
bank-eco-count-selftest: | $(BANK_ECO_DIR)/5_eco_connected.odb
	! ECO_COUNT_CHANGE=tests/cases/eco_count_over_bank.tcl \
	  $(call BANK_ECO_COUNT,5_eco_connected.odb,count_selftest.rpt) 2>&1 | tee $(BANK_ECO_DIR)/logs/count_selftest.log
	grep -q "^count: self-test connected 31 gates and opened 2 flops$$" $(BANK_ECO_DIR)/reports/count_selftest.rpt
	test $$(sed -n 's/^ECO GATES //p' $(BANK_ECO_DIR)/reports/count_selftest.rpt) -gt 30
	grep -q "^ECO FLOPS 2$$" $(BANK_ECO_DIR)/reports/count_selftest.rpt
	grep -q "^COUNT FAIL" $(BANK_ECO_DIR)/reports/count_selftest.rpt

# TIMING
# The changed paths at SS and FF on the extracted change and then on the
# base, one corner a session, at both speed grades. The change must meet
# setup and hold on them.
$(BANK_ECO_DIR)/reports/timing.txt: $(STAMPS)/bank_eco_timing.sum | $(BANK_ECO_DIR)/6_final.spef
	rm -f $@
	mkdir -p $(BANK_ECO_DIR)/logs
	for grade in 900 850; do for corner in slow fast; do \
	  ECO_GRADE=$$grade $(call BANK_ECO_TIMING,b,$$corner,6_final.odb,6_final.spef) \
	    2>&1 | tee $(BANK_ECO_DIR)/logs/timing_b_$${corner}_$$grade.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  ECO_GRADE=$$grade $(call BANK_ECO_TIMING,base,$$corner,base_6_final.odb,base_6_final.spef) \
	    2>&1 | tee $(BANK_ECO_DIR)/logs/timing_base_$${corner}_$$grade.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done; done
	cat $(foreach grade,_900 _850,$(foreach label,b base,$(foreach corner,slow fast,\
	  $(BANK_ECO_DIR)/reports/timing_$(label)_$(corner)$(grade:_900=).txt))) > $@
	grep "^RESERVE" $@

# The timing must fail once the B accept term's gate is ten times slower at SS.
bank-eco-timing-selftest: | $(BANK_ECO_DIR)/6_final.spef
	! ECO_TIMING_CHANGE=tests/cases/eco_timing_slow_bank.tcl $(call BANK_ECO_TIMING,selftest,slow,6_final.odb,6_final.spef) \
	  2>&1 | tee $(BANK_ECO_DIR)/logs/timing_selftest.log
	grep -Eq "^SLACK selftest slow select_old +setup +-[0-9.]+ FAIL" $(BANK_ECO_DIR)/reports/timing_selftest_slow.txt
	grep -Eq "^SLACK selftest slow net eco_accepted +setup +-[0-9.]+ FAIL" $(BANK_ECO_DIR)/reports/timing_selftest_slow.txt
	grep -q "^TIMING FAIL" $(BANK_ECO_DIR)/reports/timing_selftest_slow.txt

# LAYER COMPARISON
# Only metal and via layers may differ from the base, and no cell may move.
# Only the changed nets may differ in their wiring.
$(BANK_ECO_DIR)/reports/layer_compare.rpt: $(STAMPS)/bank_eco_layers.sum | $(BANK_ECO_DIR)/6_final.spef
	rm -f $@
	$(LAYER_COMPARE) --base $(BANK_ECO_DIR)/base_6_final.gds --b $(BANK_ECO_DIR)/6_final.gds --top apc_bank \
	  --report $@.part 2>&1 | tee $(BANK_ECO_DIR)/logs/layer_compare.log; \
	  test $${PIPESTATUS[0]} -eq 0
	grep "differs (metal/via)" $@.part || { echo "layer compare: no metal or via layer differs from the base"; exit 1; }
	python3 flow/route_diff.py --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --nets $(BANK_ECO_DIR)/reports/route/listed_nets.txt $(BANK_ECO_DIR)/base_6_final.def $(BANK_ECO_DIR)/6_final.def \
	  2>&1 | tee $(BANK_ECO_DIR)/reports/route_diff.txt; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@
