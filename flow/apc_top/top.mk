SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at one thread count, so it is pinned: 8 for every
# stage, and 11 for detailed routing and the post-route repair, which share
# the machine's 15 cores with the bank's sign-off and B stepping on 4.
TOP_CORES := 8
TOP_ROUTE_CORES := 11
TOP_DIR := build/flow/apc_top
# The flow closes at the 900 MHz grade (specification, Clocks).
TOP_SDC := constraints/apc_top_900_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/apc_top_func_body.sdc constraints/apc_top_common.sdc
TOP_WORK := build/flow/orfs

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_SOURCES ?= rtl/apc_pkg.sv $(filter-out rtl/apc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH := $(TOP_WORK)/results/asap7/apc_top/base
TOP_VARS := $(TOP_WORK)/objects/asap7/apc_top/base/vars.tcl

# BANK VIEWS
# The bank flow's own views are used once they exist. Until then the top makes
# its abstract from the placed bank, or from the planned outline before that.
BANK_VIEWS := build/flow/apc_bank/views
BANK_PLACED := build/flow/apc_bank/3_place.odb
ifneq ($(wildcard $(BANK_VIEWS)/apc_bank.lef),)
TOP_BANK_DIR := $(BANK_VIEWS)
else
TOP_BANK_DIR := $(TOP_DIR)/bank
endif
TOP_BANK_LEF := $(TOP_BANK_DIR)/apc_bank.lef
TOP_BANK_SLOW_LIB := $(TOP_BANK_DIR)/apc_bank_slow.lib
TOP_BANK_FAST_LIB := $(TOP_BANK_DIR)/apc_bank_fast.lib
TOP_BANK_GDS := build/flow/apc_bank/6_final.gds

TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/apc_top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  TOP_SOURCES="$(TOP_SOURCES)" TOP_BANK_LEF=$(TOP_BANK_LEF)

export TOP_SDC FLOW_HOME TOP_DIR TOP_SYNTH TOP_VARS TOP_BANK_LEF TOP_BANK_SLOW_LIB TOP_BANK_FAST_LIB TOP_BANK_GDS
TOP_STAGE = mkdir -p $(TOP_DIR)/logs && \
  openroad -exit -no_init -threads $(or $(2),$(TOP_CORES)) -metrics $(TOP_DIR)/logs/$(1).json flow/apc_top/$(1).tcl \
  2>&1 | tee $(TOP_DIR)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: top-bank-views top-synth top-floorplan top-pdn top-place-global top-place-scan top-place top-picture \
  top-cts top-route-global top-route top-repair top-final top-picture-routed
top-bank-views: $(TOP_BANK_LEF)
top-synth: $(TOP_SYNTH)/1_2_yosys.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place-global: $(TOP_DIR)/3_3_place_gp.odb
top-place-scan: $(TOP_DIR)/3_4_place_scan.odb
top-place: $(TOP_DIR)/3_place.odb
top-picture: $(TOP_DIR)/apc_top_place.png
top-cts: $(TOP_DIR)/4_cts.odb
top-route-global: $(TOP_DIR)/5_route_global.odb
top-route: $(TOP_DIR)/5_route.odb
top-repair: $(TOP_DIR)/5_route_repair.odb
top-final: $(TOP_DIR)/6_final.gds
top-picture-routed: $(TOP_DIR)/apc_top_routed.png

# RULES
# Each stage reruns when the content of its inputs changes (flow/stamps.mk).
# The top's stages read the bank's views through the stamp of the stage that
# wrote them.
TOP_SETTINGS = TOP_CORES=$(TOP_CORES) TOP_ROUTE_CORES=$(TOP_ROUTE_CORES) "DONT_USE_CELLS=$(TOP_DONT_USE)" TOP_BANK_DIR=$(TOP_BANK_DIR)
TOP_COMMON := flow/apc_top/load.tcl $(TOP_SDC_FILES)
ifeq ($(TOP_BANK_DIR),$(BANK_VIEWS))
TOP_BANK_STAMP := $(STAMPS)/bank_views.sum
else
TOP_BANK_STAMP := $(STAMPS)/top_bank_abstract.sum
endif

$(STAMPS)/top_bank_abstract.sum: flow/apc_top/bank_outline.tcl flow/apc_top/bank_views.tcl $(BANK_SDC_FILES) \
  $(wildcard $(STAMPS)/bank_place_detail.sum) scripts/stamp.sh FORCE
	$(STAMP) TOP_CORES=$(TOP_CORES)

$(TOP_DIR)/bank/apc_bank.lef: $(STAMPS)/top_bank_abstract.sum
	mkdir -p $(TOP_DIR)/bank/logs
	if [ -f $(BANK_PLACED) ]; then \
	  for corner in slow fast; do \
	    BANK_PLACED=$(BANK_PLACED) BANK_CORNER=$$corner openroad -exit -no_init -threads $(TOP_CORES) \
	      flow/apc_top/bank_views.tcl 2>&1 | tee $(TOP_DIR)/bank/logs/$$corner.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  done; \
	else \
	  tclsh flow/apc_top/bank_outline.tcl $(TOP_DIR)/bank; \
	fi

$(STAMPS)/top_synth.sum: $(TOP_SOURCES) flow/apc_top/config.mk flow/apc_top/canonicalize.tcl \
  $(TOP_SDC_FILES) scripts/stamp.sh FORCE
	$(STAMP) $(TOP_SETTINGS)

# ORFS follows dates of its own, so its results are removed before it runs.
$(TOP_SYNTH)/1_2_yosys.v: $(STAMPS)/top_synth.sum | $(TOP_BANK_LEF)
	rm -rf $(TOP_SYNTH) $(TOP_WORK)/objects/asap7/apc_top $(TOP_WORK)/logs/asap7/apc_top
	$(TOP_ORFS) synth
	$(TOP_ORFS) vars

# $(call TOP_STAMP_RULE,stamp,upstream stamps,inputs)
define TOP_STAMP_RULE
$(STAMPS)/$(1).sum: $(2) $(TOP_COMMON) $(3) FORCE
	$$(STAMP) $$(TOP_SETTINGS)
endef
$(eval $(call TOP_STAMP_RULE,top_floorplan,$(STAMPS)/top_synth.sum $(TOP_BANK_STAMP),flow/apc_top/floorplan.tcl flow/apc_top/pins.tcl flow/scan_swap.tcl))
$(eval $(call TOP_STAMP_RULE,top_pdn,$(STAMPS)/top_floorplan.sum,flow/apc_top/pdn.tcl flow/apc_top/grid_rules.tcl flow/apc_top/grid_ir.tcl))
$(eval $(call TOP_STAMP_RULE,top_place_global,$(STAMPS)/top_pdn.sum,flow/apc_top/place_global.tcl flow/apc_top/port_buffers.tcl))
$(eval $(call TOP_STAMP_RULE,top_place_scan,$(STAMPS)/top_place_global.sum,flow/apc_top/place_scan.tcl flow/apc_top/spares.tcl flow/apc_top/scan_stitch.tcl flow/apc_top/report.tcl))
$(eval $(call TOP_STAMP_RULE,top_place_detail,$(STAMPS)/top_place_scan.sum,flow/apc_top/place_detail.tcl flow/apc_top/report.tcl))
$(eval $(call TOP_STAMP_RULE,top_cts,$(STAMPS)/top_place_detail.sum,flow/apc_top/cts.tcl flow/apc_top/bank_margin.tcl flow/apc_top/clock_feeds.tcl flow/apc_top/clock_procs.tcl flow/scan_order.tcl flow/apc_top/clock_report.tcl flow/apc_top/report.tcl))
$(eval $(call TOP_STAMP_RULE,top_route_global,$(STAMPS)/top_cts.sum,flow/apc_top/route_global.tcl flow/apc_top/bank_margin.tcl flow/apc_top/m7_use.tcl flow/apc_top/clock_report.tcl flow/apc_top/report.tcl))
$(eval $(call TOP_STAMP_RULE,top_route_detail,$(STAMPS)/top_route_global.sum,flow/apc_top/route_detail.tcl flow/apc_top/clock_report.tcl flow/apc_top/report.tcl))
$(eval $(call TOP_STAMP_RULE,top_extract,$(STAMPS)/top_route_detail.sum,flow/apc_top/extract.tcl))
$(eval $(call TOP_STAMP_RULE,top_repair,$(STAMPS)/top_extract.sum,flow/apc_top/repair.tcl flow/apc_top/bank_margin.tcl flow/apc_top/clock_balance.tcl flow/apc_top/clock_procs.tcl flow/post_route_repair.tcl flow/reroute.tcl flow/reroute.sh flow/route_check.tcl flow/route_check_run.tcl flow/def_patches.py))
$(eval $(call TOP_STAMP_RULE,top_finish,$(STAMPS)/top_repair.sum $(wildcard $(STAMPS)/bank_finish.sum),flow/apc_top/finish.tcl flow/apc_top/clock_report.tcl flow/apc_top/report.tcl))
$(eval $(call TOP_STAMP_RULE,top_picture_place,$(STAMPS)/top_place_detail.sum,flow/apc_top/picture.tcl))
$(eval $(call TOP_STAMP_RULE,top_picture_routed,$(STAMPS)/top_finish.sum,flow/apc_top/picture.tcl))

$(TOP_DIR)/2_floorplan.odb: $(STAMPS)/top_floorplan.sum | $(TOP_SYNTH)/1_2_yosys.v $(TOP_BANK_LEF)
	$(call TOP_STAGE,floorplan)

# The grid and its static IR estimate, before any cell is placed.
$(TOP_DIR)/3_pdn.odb: $(STAMPS)/top_pdn.sum | $(TOP_DIR)/2_floorplan.odb
	$(call TOP_STAGE,pdn)

# Port buffers beside their pins, then global placement.
$(TOP_DIR)/3_3_place_gp.odb: $(STAMPS)/top_place_global.sum | $(TOP_DIR)/3_pdn.odb
	$(call TOP_STAGE,place_global)

$(TOP_DIR)/3_4_place_scan.odb: $(STAMPS)/top_place_scan.sum | $(TOP_DIR)/3_3_place_gp.odb
	$(call TOP_STAGE,place_scan)

$(TOP_DIR)/3_place.odb: $(STAMPS)/top_place_detail.sum | $(TOP_DIR)/3_4_place_scan.odb
	$(call TOP_STAGE,place_detail)

$(TOP_DIR)/4_cts.odb: $(STAMPS)/top_cts.sum | $(TOP_DIR)/3_place.odb
	$(call TOP_STAGE,cts)

$(TOP_DIR)/5_route_global.odb: $(STAMPS)/top_route_global.sum | $(TOP_DIR)/4_cts.odb
	$(call TOP_STAGE,route_global)

$(TOP_DIR)/5_route.odb: $(STAMPS)/top_route_detail.sum | $(TOP_DIR)/5_route_global.odb
	$(call TOP_STAGE,route_detail,$(TOP_ROUTE_CORES))

# Extraction runs in a session of its own, since it drops the router's patches.
$(TOP_DIR)/5_route.spef: $(STAMPS)/top_extract.sum | $(TOP_DIR)/5_route.odb
	$(call TOP_STAGE,extract)

# Only what the extracted wires still show is repaired; with nothing to repair
# the database passes through. Otherwise the repair writes its changed
# database and the nets whose connections changed, and flow/reroute.sh routes
# those nets in a session of its own, with every other net's wiring kept.
$(TOP_DIR)/5_route_repair.odb: $(STAMPS)/top_repair.sum | $(TOP_DIR)/5_route.spef
	rm -f $(TOP_DIR)/5_repair_placed.odb $(TOP_DIR)/5_repair_nets.txt
	$(call TOP_STAGE,repair,$(TOP_ROUTE_CORES))
	if [ -f $(TOP_DIR)/5_repair_nets.txt ]; then \
	  REROUTE_IN=$(TOP_DIR)/5_repair_placed.odb REROUTE_NETS=$(TOP_DIR)/5_repair_nets.txt REROUTE_OUT=$@ \
	    REROUTE_REPORTS=$(TOP_DIR)/reports/reroute REROUTE_LAYERS=M2-M7 REROUTE_CLOCK_LAYERS=M4-M7 \
	    THREADS=$(TOP_ROUTE_CORES) bash flow/reroute.sh 2>&1 | tee $(TOP_DIR)/logs/reroute.log; \
	  test $${PIPESTATUS[0]} -eq 0; \
	fi

$(TOP_DIR)/6_final.gds: $(STAMPS)/top_finish.sum | $(TOP_DIR)/5_route_repair.odb
	$(call TOP_STAGE,finish)

$(TOP_DIR)/apc_top_place.png: $(STAMPS)/top_picture_place.sum | $(TOP_DIR)/3_place.odb
	TOP_PICTURE=place QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_CORES) flow/apc_top/picture.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/picture.log

$(TOP_DIR)/apc_top_routed.png: $(STAMPS)/top_picture_routed.sum | $(TOP_DIR)/6_final.gds
	TOP_PICTURE=routed QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_CORES) flow/apc_top/picture.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/picture_routed.log
