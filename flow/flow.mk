SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
# The bank's flow runs alone on the machine, ahead of the top's.
NUM_CORES := 12
FLOW_BUILD := build/flow
include flow/stamps.mk

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The bank reads only its own sources, as designs/apc_bank.json lists them, so
# that a change in the top's RTL does not synthesize the bank again.
BANK_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/apc_bank.json"))["files"]))')
BANK_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/apc_bank/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" BANK_SOURCES="$(BANK_SOURCES)"
BANK_SYNTH := $(FLOW_BUILD)/orfs/results/asap7/apc_bank/base
BANK_VARS := $(FLOW_BUILD)/orfs/objects/asap7/apc_bank/base/vars.tcl

# STAGES
BANK_DIR := $(FLOW_BUILD)/apc_bank
# The flow closes at the 900 MHz grade; sign-off times the same databases at
# both grades (specification, Clocks).
BANK_SDC := constraints/apc_bank_900_func.sdc
BANK_SDC_FILES := $(BANK_SDC) constraints/apc_bank_func_body.sdc constraints/apc_bank_common.sdc
BANK_COMMON := flow/load.tcl $(BANK_SDC_FILES)
export FLOW_HOME NUM_CORES BANK_SYNTH BANK_DIR BANK_VARS BANK_SDC
BANK_VIEWS := $(BANK_DIR)/views
BANK_STAGE = mkdir -p $(BANK_DIR)/logs && \
  openroad -exit -no_init -threads $(NUM_CORES) -metrics $(BANK_DIR)/logs/$(1).json flow/$(1).tcl \
  2>&1 | tee $(BANK_DIR)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

# TARGETS
.PHONY: bank-synth bank-floorplan bank-pdn bank-place-global bank-place bank-cts bank-route-global bank-route bank-repair \
  bank-final bank-views bank-picture bank-ci bank-clean
bank-synth: $(BANK_SYNTH)/1_2_yosys.v
bank-floorplan: $(BANK_DIR)/2_floorplan.odb
bank-pdn: $(BANK_DIR)/3_pdn.odb
bank-place-global: $(BANK_DIR)/3_place_global.odb
bank-place: $(BANK_DIR)/3_place.odb
bank-cts: $(BANK_DIR)/4_cts.odb
bank-route-global: $(BANK_DIR)/5_route_global.odb
bank-route: $(BANK_DIR)/5_route.odb
bank-repair: $(BANK_DIR)/5_route_repair.odb
bank-final: $(BANK_DIR)/6_final.gds
bank-views: $(BANK_VIEWS)/apc_bank.lef
bank-picture: $(BANK_DIR)/apc_bank_routed.png

# Every stage stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an open supply pin, so CI runs up to global
# placement.
bank-ci: bank-place-global

bank-clean:
	rm -rf $(BANK_DIR) $(FLOW_BUILD)/orfs/*/asap7/apc_bank

# RULES
# Each stage reruns when the content of its inputs changes (flow/stamps.mk).
BANK_SETTINGS = NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(FLOW_DONT_USE)"

$(STAMPS)/bank_synth.sum: $(BANK_SOURCES) flow/apc_bank/config.mk flow/apc_bank/keep.tcl $(BANK_SDC_FILES) \
  scripts/stamp.sh FORCE
	$(STAMP) $(BANK_SETTINGS)

# ORFS follows dates of its own, so its results are removed before it runs.
$(BANK_SYNTH)/1_2_yosys.v: $(STAMPS)/bank_synth.sum
	rm -rf $(BANK_SYNTH) $(FLOW_BUILD)/orfs/objects/asap7/apc_bank $(FLOW_BUILD)/orfs/logs/asap7/apc_bank
	$(BANK_ORFS) $@
	$(BANK_ORFS) vars

# $(call BANK_STAMP_RULE,stamp,upstream stamp,inputs)
define BANK_STAMP_RULE
$(STAMPS)/$(1).sum: $(STAMPS)/$(2).sum $(BANK_COMMON) $(3) FORCE
	$$(STAMP) $$(BANK_SETTINGS)
endef
$(eval $(call BANK_STAMP_RULE,bank_floorplan,bank_synth,flow/floorplan.tcl flow/apc_bank/pins.tcl flow/scan_swap.tcl))
$(eval $(call BANK_STAMP_RULE,bank_pdn,bank_floorplan,flow/pdn.tcl))
$(eval $(call BANK_STAMP_RULE,bank_place_global,bank_pdn,flow/place_global.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report.tcl))
$(eval $(call BANK_STAMP_RULE,bank_place_detail,bank_place_global,flow/place_detail.tcl flow/report.tcl))
$(eval $(call BANK_STAMP_RULE,bank_cts,bank_place_detail,flow/cts.tcl flow/scan_order.tcl flow/report.tcl))
$(eval $(call BANK_STAMP_RULE,bank_route_global,bank_cts,flow/route_global.tcl flow/report.tcl))
$(eval $(call BANK_STAMP_RULE,bank_route_detail,bank_route_global,flow/route_detail.tcl flow/report.tcl))
$(eval $(call BANK_STAMP_RULE,bank_repair,bank_route_detail,flow/repair.tcl flow/post_route_repair.tcl flow/reroute.tcl flow/reroute.sh flow/route_check.tcl flow/route_check_run.tcl flow/def_patches.py))
$(eval $(call BANK_STAMP_RULE,bank_finish,bank_repair,flow/finish.tcl flow/report.tcl))
$(eval $(call BANK_STAMP_RULE,bank_views,bank_finish,flow/views.tcl flow/scan_input_slew.tcl))
$(eval $(call BANK_STAMP_RULE,bank_picture,bank_finish,flow/picture.tcl))

$(BANK_DIR)/2_floorplan.odb: $(STAMPS)/bank_floorplan.sum | $(BANK_SYNTH)/1_2_yosys.v
	$(call BANK_STAGE,floorplan)

$(BANK_DIR)/3_pdn.odb: $(STAMPS)/bank_pdn.sum | $(BANK_DIR)/2_floorplan.odb
	$(call BANK_STAGE,pdn)

$(BANK_DIR)/3_place_global.odb: $(STAMPS)/bank_place_global.sum | $(BANK_DIR)/3_pdn.odb
	$(call BANK_STAGE,place_global)

$(BANK_DIR)/3_place.odb: $(STAMPS)/bank_place_detail.sum | $(BANK_DIR)/3_place_global.odb
	$(call BANK_STAGE,place_detail)

$(BANK_DIR)/4_cts.odb: $(STAMPS)/bank_cts.sum | $(BANK_DIR)/3_place.odb
	$(call BANK_STAGE,cts)

$(BANK_DIR)/5_route_global.odb: $(STAMPS)/bank_route_global.sum | $(BANK_DIR)/4_cts.odb
	$(call BANK_STAGE,route_global)

$(BANK_DIR)/5_route.odb: $(STAMPS)/bank_route_detail.sum | $(BANK_DIR)/5_route_global.odb
	$(call BANK_STAGE,route_detail)

# Only what the extracted wires of the route stage still show is repaired
# (flow/post_route_repair.tcl); with nothing to repair the database passes
# through. Otherwise flow/reroute.sh routes the changed nets in a session of its
# own, with every other net's wiring kept.
$(BANK_DIR)/5_route_repair.odb: $(STAMPS)/bank_repair.sum | $(BANK_DIR)/5_route.odb
	rm -f $(BANK_DIR)/5_repair_placed.odb $(BANK_DIR)/5_repair_nets.txt
	$(call BANK_STAGE,repair)
	if [ -f $(BANK_DIR)/5_repair_nets.txt ]; then \
	  REROUTE_IN=$(BANK_DIR)/5_repair_placed.odb REROUTE_NETS=$(BANK_DIR)/5_repair_nets.txt REROUTE_OUT=$@ \
	    REROUTE_REPORTS=$(BANK_DIR)/reports/reroute REROUTE_LAYERS=M2-M6 REROUTE_CLOCK_LAYERS=M4-M6 \
	    THREADS=$(NUM_CORES) bash flow/reroute.sh 2>&1 | tee $(BANK_DIR)/logs/reroute.log; \
	  test $${PIPESTATUS[0]} -eq 0; \
	fi

# The final stage writes 6_final.odb and 6_final.def and streams the GDS.
$(BANK_DIR)/6_final.gds: $(STAMPS)/bank_finish.sum | $(BANK_DIR)/5_route_repair.odb
	$(call BANK_STAGE,finish)

# VIEWS
# One session a corner, because with several corners loaded every timing view
# gets the slow corner's clock-to-output.
$(BANK_VIEWS)/apc_bank.lef: $(STAMPS)/bank_views.sum | $(BANK_DIR)/6_final.gds
	mkdir -p $(BANK_VIEWS) $(BANK_DIR)/logs
	for corner in slow fast typical; do \
	  BANK_CORNER=$$corner openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl \
	    2>&1 | tee $(BANK_DIR)/logs/views_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

$(BANK_DIR)/apc_bank_routed.png: $(STAMPS)/bank_picture.sum | $(BANK_DIR)/6_final.gds
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) flow/picture.tcl \
	  2>&1 | tee $(BANK_DIR)/logs/picture.log
