SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 4
TOP_DIR := build/flow/apc_top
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

export FLOW_HOME TOP_DIR TOP_SYNTH TOP_VARS TOP_BANK_LEF TOP_BANK_SLOW_LIB TOP_BANK_FAST_LIB TOP_BANK_GDS
TOP_STAGE = mkdir -p $(TOP_DIR)/logs && \
  openroad -exit -no_init -threads $(TOP_CORES) -metrics $(TOP_DIR)/logs/$(1).json flow/apc_top/$(1).tcl \
  2>&1 | tee $(TOP_DIR)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: top-bank-views top-synth top-floorplan top-pdn top-place-global top-place-scan top-place top-picture \
  top-cts top-route-global top-route top-eco top-final top-picture-routed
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
top-eco: $(TOP_DIR)/5_route_eco.odb
top-final: $(TOP_DIR)/6_final.gds
top-picture-routed: $(TOP_DIR)/apc_top_routed.png

$(TOP_DIR)/bank/apc_bank.lef: flow/apc_top/bank_outline.tcl flow/apc_top/bank_views.tcl $(wildcard $(BANK_PLACED))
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

$(TOP_SYNTH)/1_2_yosys.v: $(TOP_SOURCES) flow/apc_top/config.mk flow/apc_top/canonicalize.tcl constraints/apc_top_func.sdc constraints/apc_top_common.sdc | $(TOP_BANK_LEF)
	$(TOP_ORFS) synth
	$(TOP_ORFS) vars

$(TOP_DIR)/2_floorplan.odb: $(TOP_SYNTH)/1_2_yosys.v $(TOP_BANK_LEF) flow/apc_top/load.tcl flow/apc_top/floorplan.tcl flow/apc_top/pins.tcl flow/scan_swap.tcl
	$(call TOP_STAGE,floorplan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/apc_top/pdn.tcl flow/apc_top/grid_rules.tcl
	$(call TOP_STAGE,pdn)

$(TOP_DIR)/3_3_place_gp.odb: $(TOP_DIR)/3_pdn.odb flow/apc_top/place_global.tcl
	$(call TOP_STAGE,place_global)

$(TOP_DIR)/3_4_place_scan.odb: $(TOP_DIR)/3_3_place_gp.odb flow/apc_top/place_scan.tcl flow/apc_top/spares.tcl flow/apc_top/scan_stitch.tcl flow/apc_top/report.tcl
	$(call TOP_STAGE,place_scan)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_4_place_scan.odb flow/apc_top/place_detail.tcl flow/apc_top/report.tcl
	$(call TOP_STAGE,place_detail)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb flow/apc_top/cts.tcl flow/apc_top/clock_feeds.tcl flow/apc_top/clock_report.tcl flow/apc_top/report.tcl
	$(call TOP_STAGE,cts)

$(TOP_DIR)/5_route_global.odb: $(TOP_DIR)/4_cts.odb flow/apc_top/route_global.tcl flow/apc_top/clock_report.tcl flow/apc_top/report.tcl
	$(call TOP_STAGE,route_global)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route_global.odb flow/apc_top/route_detail.tcl
	$(call TOP_STAGE,route_detail)

# Hold repair on the extracted routed database, and an incremental route.
$(TOP_DIR)/5_route.spef: $(TOP_DIR)/5_route.odb flow/apc_top/extract.tcl
	$(call TOP_STAGE,extract)

$(TOP_DIR)/5_route_eco.odb: $(TOP_DIR)/5_route.spef flow/apc_top/eco.tcl
	$(call TOP_STAGE,eco)

# The supply grid is built again on the routed database from the grid rules.
$(TOP_DIR)/5_route_grid.odb: $(TOP_DIR)/5_route_eco.odb flow/apc_top/grid.tcl flow/apc_top/grid_rules.tcl
	$(call TOP_STAGE,grid)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/5_route_grid.odb flow/apc_top/finish.tcl $(wildcard $(TOP_BANK_GDS))
	$(call TOP_STAGE,finish)

$(TOP_DIR)/apc_top_place.png: $(TOP_DIR)/3_place.odb flow/apc_top/picture.tcl
	TOP_PICTURE=place QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_CORES) flow/apc_top/picture.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/picture.log

$(TOP_DIR)/apc_top_routed.png: $(TOP_DIR)/6_final.gds flow/apc_top/picture.tcl
	TOP_PICTURE=routed QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_CORES) flow/apc_top/picture.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/picture_routed.log
