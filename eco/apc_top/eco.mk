# B STEPPING, CHANGE 2 AT THE TOP
# The new-order halt as a metal-only change of the routed top: placed spares
# are reconnected, the touched nets are routed again while every other net
# keeps its wiring, and the result is extracted, counted, timed and streamed
# with the bank's B layout. The base's folder is only read.
TOP_ECO_DIR := build/eco/apc_top
TOP_ECO_CORES := 4
TOP_ECO_SYNTH := $(TOP_ECO_DIR)/orfs/results/asap7/apc_top/base

# The bank's B revision, as the bank's ECO stage writes it (views/ and
# 6_final.gds). TOP_ECO_BANK=build/flow/apc_bank puts the base bank in its place.
TOP_ECO_BANK ?= build/eco/apc_bank
TOP_ECO_BANK_LEF := $(TOP_ECO_BANK)/views/apc_bank.lef
TOP_ECO_BANK_SLOW_LIB := $(TOP_ECO_BANK)/views/apc_bank_slow.lib
TOP_ECO_BANK_FAST_LIB := $(TOP_ECO_BANK)/views/apc_bank_fast.lib
TOP_ECO_BANK_GDS := $(TOP_ECO_BANK)/6_final.gds

# Change, route and extraction read the base's bank views, as the base's
# stages did, since the bank's timing does not enter them. The GDS and the
# timing read the bank's B revision.
TOP_ECO_ENV = FLOW_HOME=$(FLOW_HOME) TOP_DIR=$(TOP_ECO_DIR) TOP_VARS=$(TOP_VARS) TOP_SYNTH=$(TOP_SYNTH) \
  TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_SLOW_LIB=$(TOP_BANK_SLOW_LIB) TOP_BANK_FAST_LIB=$(TOP_BANK_FAST_LIB)
TOP_ECO_B_ENV = $(TOP_ECO_ENV) TOP_BANK_LEF=$(TOP_ECO_BANK_LEF) TOP_BANK_SLOW_LIB=$(TOP_ECO_BANK_SLOW_LIB) \
  TOP_BANK_FAST_LIB=$(TOP_ECO_BANK_FAST_LIB) TOP_BANK_GDS=$(TOP_ECO_BANK_GDS)
TOP_ECO_OPENROAD = openroad -exit -no_init -threads $(TOP_ECO_CORES)

# $(call TOP_ECO_STAGE,script,environment)
TOP_ECO_STAGE = mkdir -p $(TOP_ECO_DIR)/logs && \
  $(or $(2),$(TOP_ECO_ENV)) $(TOP_ECO_OPENROAD) eco/apc_top/$(1).tcl 2>&1 | tee $(TOP_ECO_DIR)/logs/$(1).log; \
  test $${PIPESTATUS[0]} -eq 0

# $(call TOP_ECO_COUNT,database,report)
TOP_ECO_COUNT = ECO_BASE_DB=$(TOP_ECO_DIR)/base_6_final.odb ECO_DB=$(TOP_ECO_DIR)/$(1) \
  ECO_COUNT_REPORT=$(TOP_ECO_DIR)/reports/$(2) $(TOP_ECO_OPENROAD) eco/apc_top/count.tcl

# $(call TOP_ECO_TIMING,label,corner,database,SPEF,bank slow view,bank fast view)
TOP_ECO_TIMING = $(TOP_ECO_B_ENV) ECO_LABEL=$(1) ECO_CORNER=$(2) ECO_DB=$(TOP_ECO_DIR)/$(3) ECO_SPEF=$(TOP_ECO_DIR)/$(4) \
  TOP_BANK_SLOW_LIB=$(5) TOP_BANK_FAST_LIB=$(6) $(TOP_ECO_OPENROAD) eco/apc_top/timing.tcl

.PHONY: top-eco top-eco-synth top-eco-change top-eco-route top-eco-gds top-eco-extract top-eco-count \
  top-eco-timing top-eco-count-selftest top-eco-timing-selftest top-eco-layer-selftest
top-eco: top-eco-synth top-eco-gds top-eco-extract top-eco-count top-eco-timing
top-eco-synth: $(TOP_ECO_SYNTH)/1_2_yosys.v
top-eco-change: $(TOP_ECO_DIR)/5_eco_connected.odb
top-eco-route: $(TOP_ECO_DIR)/6_final.odb
top-eco-gds: $(TOP_ECO_DIR)/6_final.gds
top-eco-extract: $(TOP_ECO_DIR)/6_final.spef
top-eco-count: $(TOP_ECO_DIR)/reports/count.rpt
top-eco-timing: $(TOP_ECO_DIR)/reports/timing.txt

# STAMPS
# As the flow's stages (flow/stamps.mk): each step reruns when the content of
# its inputs changes. The bank's views and layout are stamped by content,
# since they come from other stages' folders.
TOP_ECO_SETTINGS = TOP_ECO_CORES=$(TOP_ECO_CORES)

$(STAMPS)/top_eco_synth.sum: $(TOP_SOURCES) eco/apc_top/rtl.patch eco/apc_top/synth.sh flow/apc_top/config.mk \
  flow/apc_top/canonicalize.tcl $(TOP_SDC_FILES) scripts/stamp.sh FORCE
	$(STAMP) $(TOP_ECO_SETTINGS)

# $(call TOP_ECO_STAMP_RULE,stamp,upstream stamps,inputs)
define TOP_ECO_STAMP_RULE
$(STAMPS)/$(1).sum: $(2) $(TOP_COMMON) $(3) scripts/stamp.sh FORCE
	$$(STAMP) $$(TOP_ECO_SETTINGS)
endef
$(eval $(call TOP_ECO_STAMP_RULE,top_eco_change,$(STAMPS)/top_finish.sum,eco/apc_top/change.tcl eco/apc_top/count.tcl))
$(eval $(call TOP_ECO_STAMP_RULE,top_eco_route,$(STAMPS)/top_eco_change.sum,flow/reroute.tcl flow/reroute.sh flow/route_check.tcl flow/route_check_run.tcl flow/def_patches.py))
$(eval $(call TOP_ECO_STAMP_RULE,top_eco_gds,$(STAMPS)/top_eco_route.sum,eco/apc_top/gds.tcl $(TOP_ECO_BANK_LEF) $(TOP_ECO_BANK_GDS)))
$(eval $(call TOP_ECO_STAMP_RULE,top_eco_extract,$(STAMPS)/top_eco_route.sum,eco/apc_top/extract.tcl))
$(eval $(call TOP_ECO_STAMP_RULE,top_eco_count,$(STAMPS)/top_eco_route.sum,eco/apc_top/count.tcl))
$(eval $(call TOP_ECO_STAMP_RULE,top_eco_timing,$(STAMPS)/top_eco_extract.sum,eco/apc_top/timing.tcl \
  $(TOP_ECO_BANK_SLOW_LIB) $(TOP_ECO_BANK_FAST_LIB) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB)))

# SYNTHESIS
# The patched RTL, which sign-off's equivalence check compares with the layout.
$(TOP_ECO_SYNTH)/1_2_yosys.v: $(STAMPS)/top_eco_synth.sum | $(TOP_BANK_LEF)
	TOP_CORES=$(TOP_ECO_CORES) TOP_ECO_BANK_LEF=$(TOP_BANK_LEF) bash eco/apc_top/synth.sh

# CHANGE
# The routed base is copied in, changed and routed globally. The count runs
# here already, so that a change over its budget never reaches the router.
$(TOP_ECO_DIR)/5_eco_connected.odb: $(STAMPS)/top_eco_change.sum | $(TOP_DIR)/6_final.gds
	rm -rf $(TOP_ECO_DIR)/reports
	mkdir -p $(TOP_ECO_DIR)/logs $(TOP_ECO_DIR)/reports
	for file in odb def spef; do cp $(TOP_DIR)/6_final.$$file $(TOP_ECO_DIR)/base_6_final.$$file || exit 1; done
	$(call TOP_ECO_STAGE,change)
	$(call TOP_ECO_COUNT,5_eco_connected.odb,count_connected.rpt) 2>&1 | tee $(TOP_ECO_DIR)/logs/count_connected.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

# DETAILED ROUTE
# The reroute stage routes the touched nets, and the halt net on the M7 guides
# that the change laid, while every other net keeps its wiring. Any violation
# left fails the step, as does a net changed outside the list, or a halt net
# with less than half its length on M7.
ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
$(TOP_ECO_DIR)/6_final.odb: $(STAMPS)/top_eco_route.sum | $(TOP_ECO_DIR)/5_eco_connected.odb
	rm -f $@ $(TOP_ECO_DIR)/6_final.def
	mkdir -p $(TOP_ECO_DIR)/logs $(TOP_ECO_DIR)/reports/route
	REROUTE_IN=$(TOP_ECO_DIR)/5_eco_connected.odb REROUTE_NETS=$(TOP_ECO_DIR)/changed_nets.txt \
	  REROUTE_GUIDED=$(TOP_ECO_DIR)/guided_nets.txt REROUTE_OUT=$@ REROUTE_DEF=$(TOP_ECO_DIR)/6_final.def \
	  REROUTE_REPORTS=$(TOP_ECO_DIR)/reports/route REROUTE_LAYERS=M2-M7 REROUTE_CLOCK_LAYERS=M4-M7 \
	  THREADS=$(TOP_ECO_CORES) bash flow/reroute.sh 2>&1 | tee $(TOP_ECO_DIR)/logs/route.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	test -f $@
	python3 flow/route_diff.py --lef $(ECO_TECH_LEF) --nets $(TOP_ECO_DIR)/reports/route/listed_nets.txt \
	  $(TOP_ECO_DIR)/base_6_final.def $(TOP_ECO_DIR)/6_final.def 2>&1 | tee $(TOP_ECO_DIR)/reports/route_diff.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	python3 flow/layer_share.py $(TOP_ECO_DIR)/reports/route/layers.txt eco_halt M7 0.5 \
	  | tee $(TOP_ECO_DIR)/reports/halt_layers.txt; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

$(TOP_ECO_DIR)/6_final.gds: $(STAMPS)/top_eco_gds.sum | $(TOP_ECO_DIR)/6_final.odb
	$(call TOP_ECO_STAGE,gds,$(TOP_ECO_B_ENV))

# Extraction runs in a session of its own, since it drops the router's patches.
$(TOP_ECO_DIR)/6_final.spef: $(STAMPS)/top_eco_extract.sum | $(TOP_ECO_DIR)/6_final.odb
	$(call TOP_ECO_STAGE,extract)

# GATE AND FLOP COUNT
# The routed change against the base: spares put to use, and no cell added,
# removed, resized or moved. Over 30 gates or one flop fails.
$(TOP_ECO_DIR)/reports/count.rpt: $(STAMPS)/top_eco_count.sum | $(TOP_ECO_DIR)/6_final.odb
	$(call TOP_ECO_COUNT,6_final.odb,count.rpt) 2>&1 | tee $(TOP_ECO_DIR)/logs/count.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

# The M7 check of the halt net must fail on a halt net with a quarter of its
# length on M7.
top-eco-layer-selftest:
	mkdir -p $(TOP_ECO_DIR)/logs
	! python3 flow/layer_share.py tests/cases/layer_share_low_m7.txt eco_halt M7 0.5 \
	  | tee $(TOP_ECO_DIR)/logs/layer_share_selftest.log
	grep -q "^LAYER SHARE FAIL: eco_halt has less than 50% of its length on M7$$" $(TOP_ECO_DIR)/logs/layer_share_selftest.log

# The count must fail once 31 more gates and 2 more flops are connected.
top-eco-count-selftest: | $(TOP_ECO_DIR)/6_final.odb
	! ECO_COUNT_CHANGE=eco/apc_top/count_selftest.tcl $(call TOP_ECO_COUNT,6_final.odb,count_selftest.rpt) \
	  2>&1 | tee $(TOP_ECO_DIR)/logs/count_selftest.log
	grep -q "^count: self-test connected 31 gates and 2 flops$$" $(TOP_ECO_DIR)/reports/count_selftest.rpt
	grep -q "^COUNT FAIL" $(TOP_ECO_DIR)/reports/count_selftest.rpt

# TIMING
# The changed paths at SS and FF on the extracted change, then the same pins
# on the base with its own bank views, one corner a session, at both speed
# grades. The changed paths must meet setup and hold, and the halt's paths
# into each port keep the B stepping's 80 ps at SS.
$(TOP_ECO_DIR)/reports/timing.txt: $(STAMPS)/top_eco_timing.sum | $(TOP_ECO_DIR)/6_final.spef
	mkdir -p $(TOP_ECO_DIR)/logs
	rm -f $@
	for grade in 900 850; do for corner in slow fast; do \
	  ECO_GRADE=$$grade $(call TOP_ECO_TIMING,eco,$$corner,6_final.odb,6_final.spef,$(TOP_ECO_BANK_SLOW_LIB),$(TOP_ECO_BANK_FAST_LIB)) \
	    2>&1 | tee $(TOP_ECO_DIR)/logs/timing_eco_$${corner}_$$grade.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done; done
	for grade in 900 850; do for corner in slow fast; do \
	  ECO_GRADE=$$grade $(call TOP_ECO_TIMING,base,$$corner,base_6_final.odb,base_6_final.spef,$(TOP_BANK_SLOW_LIB),$(TOP_BANK_FAST_LIB)) \
	    2>&1 | tee $(TOP_ECO_DIR)/logs/timing_base_$${corner}_$$grade.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done; done
	cat $(foreach grade,_900 _850,$(foreach label,eco base,$(foreach corner,slow fast,\
	  $(TOP_ECO_DIR)/reports/timing_$(label)_$(corner)$(grade:_900=).txt))) > $@

# The timing check must fail once the halt net's driver is ten times slower at SS.
top-eco-timing-selftest: | $(TOP_ECO_DIR)/6_final.spef
	! ECO_TIMING_CHANGE=eco/apc_top/timing_selftest.tcl \
	  $(call TOP_ECO_TIMING,selftest,slow,6_final.odb,6_final.spef,$(TOP_ECO_BANK_SLOW_LIB),$(TOP_ECO_BANK_FAST_LIB)) \
	  2>&1 | tee $(TOP_ECO_DIR)/logs/timing_selftest.log
	test $$(grep -c "^RESERVE port[0-7] .* FAIL" $(TOP_ECO_DIR)/reports/timing_selftest_slow.txt) -eq 8
	grep -q "^TIMING FAIL" $(TOP_ECO_DIR)/reports/timing_selftest_slow.txt
