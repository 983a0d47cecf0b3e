# HAND-OFF VIEWS
# For each revision in HANDOFF_REVISIONS and each level: the layout netlists, SPEF, LEF, a Liberty timing
# model per corner and a stand-alone SDC per mode and corner (scripts/handoff.tcl), the pin order
# (scripts/pin_order.tcl), the spare-cell map (scripts/spare_map.tcl) and the GDS, copied, into
# $(HANDOFF_DIR)/REVISION/LEVEL/. The databases are read as they stand and must exist; nothing is rebuilt.
# The B stepping's are given as, for example:
#   make handoff HANDOFF_REVISIONS="base b"
# with HANDOFF_b_apc_bank_DB, _SPEF, _GDS and HANDOFF_b_apc_top_DB, _SPEF, _GDS (defaults under build/eco/).
# The top of each revision reads the bank's Liberty views from HANDOFF_REVISION_BANK_VIEWS, by default that
# revision's bank views (the bank flow's for the base, the bank ECO stage's for B), as the sign-off
# configurations do.
HANDOFF_REVISIONS ?= base
HANDOFF_LEVELS := apc_bank apc_top
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= slow fast typical
HANDOFF_MODES ?= func func_900 shift
HANDOFF_THREADS ?= 4

HANDOFF_base_apc_bank_DB ?= build/flow/apc_bank/6_final.odb
HANDOFF_base_apc_bank_SPEF ?= build/flow/apc_bank/6_final.spef
HANDOFF_base_apc_bank_GDS ?= build/flow/apc_bank/6_final.gds
HANDOFF_base_apc_top_DB ?= build/flow/apc_top/6_final.odb
HANDOFF_base_apc_top_SPEF ?= build/flow/apc_top/6_final.spef
HANDOFF_base_apc_top_GDS ?= build/flow/apc_top/6_final.gds
HANDOFF_b_apc_bank_DB ?= build/eco/apc_bank/6_final.odb
HANDOFF_b_apc_bank_SPEF ?= build/eco/apc_bank/6_final.spef
HANDOFF_b_apc_bank_GDS ?= build/eco/apc_bank/6_final.gds
HANDOFF_b_apc_top_DB ?= build/eco/apc_top/6_final.odb
HANDOFF_b_apc_top_SPEF ?= build/eco/apc_top/6_final.spef
HANDOFF_b_apc_top_GDS ?= build/eco/apc_top/6_final.gds

# The ORFS variables of each level, as flow/flow.mk and flow/apc_top/top.mk export them.
HANDOFF_apc_bank_VARS ?= build/flow/orfs/objects/asap7/apc_bank/base/vars.tcl
HANDOFF_apc_top_VARS ?= build/flow/orfs/objects/asap7/apc_top/base/vars.tcl
HANDOFF_base_BANK_VIEWS ?= build/flow/apc_bank/views
HANDOFF_b_BANK_VIEWS ?= build/eco/apc_bank/views

.PHONY: handoff

# $(call HANDOFF_RULE,revision,level)
define HANDOFF_RULE
.PHONY: handoff-$(1)-$(2)
handoff: handoff-$(1)-$(2)
handoff-$(1)-$(2): HANDOFF_ENV = FLOW_HOME=$$(FLOW_HOME) HANDOFF_LEVEL=$(2) HANDOFF_DB=$$(HANDOFF_$(1)_$(2)_DB) \
  HANDOFF_SPEF=$$(HANDOFF_$(1)_$(2)_SPEF) HANDOFF_OUT=$$(HANDOFF_DIR)/$(1)/$(2) \
  HANDOFF_LOGS=$$(HANDOFF_DIR)/$(1)/logs/$(2) HANDOFF_VARS=$$(HANDOFF_$(2)_VARS) \
  HANDOFF_BANK_VIEWS=$$(HANDOFF_$(1)_BANK_VIEWS) HANDOFF_CORNERS="$$(HANDOFF_CORNERS)"
handoff-$(1)-$(2): HANDOFF_RUN = openroad -exit -no_init -threads $$(HANDOFF_THREADS)
handoff-$(1)-$(2): HANDOFF_LOG = $$(HANDOFF_DIR)/$(1)/logs/$(2)
handoff-$(1)-$(2):
	@for file in $$(HANDOFF_$(1)_$(2)_DB) $$(HANDOFF_$(1)_$(2)_SPEF) $$(HANDOFF_$(1)_$(2)_GDS); do \
	  test -s $$$$file || { echo "HANDOFF FAIL $$$$file is missing"; exit 1; }; \
	done
	rm -rf $$(HANDOFF_DIR)/$(1)/$(2) $$(HANDOFF_LOG)
	mkdir -p $$(HANDOFF_DIR)/$(1)/$(2) $$(HANDOFF_LOG)
	$$(HANDOFF_ENV) HANDOFF_STEP=netlist $$(HANDOFF_RUN) scripts/handoff.tcl 2>&1 | tee $$(HANDOFF_LOG)/netlist.log
	for corner in $$(HANDOFF_CORNERS); do \
	  $$(HANDOFF_ENV) HANDOFF_STEP=corner HANDOFF_CORNER=$$$$corner $$(HANDOFF_RUN) scripts/handoff.tcl \
	    2>&1 | tee $$(HANDOFF_LOG)/corner_$$$$corner.log | grep -v '^\[WARNING STA-1212'; \
	  test $$$${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	for mode in $$(HANDOFF_MODES); do \
	  for corner in $$(HANDOFF_CORNERS); do \
	    $$(HANDOFF_ENV) HANDOFF_STEP=sdc HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner $$(HANDOFF_RUN) scripts/handoff.tcl \
	      2>&1 | tee $$(HANDOFF_LOG)/sdc_$$$${mode}_$$$$corner.log | grep -v '^\[WARNING STA-1212'; \
	    test $$$${PIPESTATUS[0]} -eq 0 || exit 1; \
	  done; \
	done
	PIN_ORDER_DB=$$(HANDOFF_$(1)_$(2)_DB) PIN_ORDER_CSV=$$(HANDOFF_DIR)/$(1)/$(2)/$(2)_pins.csv \
	  PIN_ORDER_RST=$$(HANDOFF_DIR)/$(1)/$(2)/$(2)_pins.rst openroad -exit -no_init -threads 1 scripts/pin_order.tcl \
	  2>&1 | tee $$(HANDOFF_LOG)/pin_order.log
	SPARE_MAP_DB=$$(HANDOFF_$(1)_$(2)_DB) SPARE_MAP_CSV=$$(HANDOFF_DIR)/$(1)/$(2)/$(2)_spares.csv \
	  openroad -exit -no_init -threads 1 scripts/spare_map.tcl 2>&1 | tee $$(HANDOFF_LOG)/spare_map.log
	cp $$(HANDOFF_$(1)_$(2)_GDS) $$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	$$(HANDOFF_ENV) HANDOFF_STEP=check $$(HANDOFF_RUN) scripts/handoff.tcl 2>&1 | tee $$(HANDOFF_LOG)/check.log
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_RULE,$(revision),$(level)))))

# HAND-OFF NOTES
# The committed notes under doc/handoff/: the pin orders and spare-cell maps of both revisions, copied from
# $(HANDOFF_DIR), and the respin note (scripts/respin_note.py) from the spare maps, the ECO stages' reports and
# the logic regions of revision B's databases (scripts/logic_regions.tcl). Run after
# make handoff HANDOFF_REVISIONS="base b"; NOTES_SOURCE names the run that the databases come from.
NOTES_DIR ?= doc/handoff
NOTES_SOURCE ?= the databases under build/ at commit $(shell git rev-parse --short HEAD 2>/dev/null)
NOTES_BANK_REGIONS := bank_loop=^(check_(record|long_term|short_term)|result_(record|accepted|reason)|u_check\.)
NOTES_TOP_REGIONS := $(foreach port,0 1 2 3 4 5 6 7,port$(port)_verdict=^g_port.$(port).\.u_port\.u_verdict\.)

.PHONY: handoff-notes
handoff-notes:
	@for revision in base b; do for level in $(HANDOFF_LEVELS); do \
	  for file in $${level}_pins.csv $${level}_pins.rst $${level}_spares.csv; do \
	    test -s $(HANDOFF_DIR)/$$revision/$$level/$$file || { echo "NOTES FAIL $(HANDOFF_DIR)/$$revision/$$level/$$file is missing"; exit 1; }; \
	  done; done; done
	mkdir -p $(NOTES_DIR)/base $(NOTES_DIR)/b $(HANDOFF_DIR)/notes
	for revision in base b; do for level in $(HANDOFF_LEVELS); do \
	  cp $(HANDOFF_DIR)/$$revision/$$level/$${level}_pins.csv $(HANDOFF_DIR)/$$revision/$$level/$${level}_pins.rst \
	    $(HANDOFF_DIR)/$$revision/$$level/$${level}_spares.csv $(NOTES_DIR)/$$revision/; \
	done; done
	REGIONS_DB=$(HANDOFF_b_apc_bank_DB) REGIONS_CSV=$(HANDOFF_DIR)/notes/apc_bank_regions.csv \
	  REGIONS='$(NOTES_BANK_REGIONS)' openroad -exit -no_init -threads 1 scripts/logic_regions.tcl
	REGIONS_DB=$(HANDOFF_b_apc_top_DB) REGIONS_CSV=$(HANDOFF_DIR)/notes/apc_top_regions.csv \
	  REGIONS='$(NOTES_TOP_REGIONS)' openroad -exit -no_init -threads 1 scripts/logic_regions.tcl
	python3 scripts/respin_note.py --out $(NOTES_DIR)/respin.rst --source "$(NOTES_SOURCE)" \
	  --level apc_bank $(HANDOFF_DIR)/base/apc_bank/apc_bank_spares.csv $(HANDOFF_DIR)/b/apc_bank/apc_bank_spares.csv \
	    build/eco/apc_bank/reports/spares_used.rpt build/eco/apc_bank/reports/count.rpt \
	    $(HANDOFF_DIR)/notes/apc_bank_regions.csv \
	  --level apc_top $(HANDOFF_DIR)/base/apc_top/apc_top_spares.csv $(HANDOFF_DIR)/b/apc_top/apc_top_spares.csv \
	    build/eco/apc_top/reports/spares_used.rpt build/eco/apc_top/reports/count.rpt \
	    $(HANDOFF_DIR)/notes/apc_top_regions.csv
