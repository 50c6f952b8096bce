# Layout targets

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)

# The router, which tools/tools.mk names, and the viewer for pictures and
# checks; both take OpenROAD's command line
ROUTER ?= openroad
VIEWER ?= openroad
FLOW_THREADS ?= 4

FLOW_BUILD := build/flow
FLOW_STAGES := 1_floorplan 2_scan 3_grid 4_place
FLOW_COMMON := $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/tracks.tcl
FLOW_CHECK_SCRIPTS := $(wildcard $(FLOW_ROOT)/scripts/check_floorplan*.tcl)

flow_sdc = $(shell sed -n 's/^set flow_sdc //p' $(FLOW_DIR)/$(1)/settings.tcl)

# Inputs of each level, which a scratch run may point elsewhere
FLOW_NETLIST_dpp_shaper ?= build/synth/dpp_shaper.v
FLOW_NETLIST_iwana_dpp ?= build/synth/iwana_dpp.v
FLOW_SDC_dpp_shaper ?= $(call flow_sdc,dpp_shaper)
FLOW_SDC_iwana_dpp ?= $(call flow_sdc,iwana_dpp)

# Run one stage: LEVEL, script, stage name, more settings
define flow_run
	@mkdir -p $(FLOW_BUILD)/$(1)
	@echo "== $(1) $(3)"
	cd $(FLOW_ROOT) && $(4) FLOW_LEVEL=$(1) FLOW_NETLIST=$(abspath $(FLOW_NETLIST_$(1))) \
	  FLOW_SDC=$(abspath $(FLOW_SDC_$(1))) $(ROUTER) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(1)/$(3).log $(2) > /dev/null || \
	  { tail -20 $(FLOW_BUILD)/$(1)/$(3).log; exit 1; }
	@grep -h "^stage \|^check \|utilization\|^die \|^side " $(FLOW_BUILD)/$(1)/$(3).log || true
endef

# Stages of one level
define flow_level
$(FLOW_BUILD)/$(1)/1_floorplan.odb: $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/settings.tcl \
    $(FLOW_COMMON) $(wildcard $(FLOW_DIR)/$(1)/geometry.tcl) $(FLOW_NETLIST_$(1)) $(FLOW_SDC_$(1))
	$(call flow_run,$(1),$(FLOW_DIR)/$(1)/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/$(1)/2_scan.odb: $(FLOW_BUILD)/$(1)/1_floorplan.odb $(FLOW_DIR)/common/scan.tcl
	$(call flow_run,$(1),$(FLOW_DIR)/common/scan.tcl,2_scan)

$(FLOW_BUILD)/$(1)/3_grid.odb: $(FLOW_BUILD)/$(1)/2_scan.odb $(FLOW_DIR)/$(1)/grid.tcl
	$(call flow_run,$(1),$(FLOW_DIR)/$(1)/grid.tcl,3_grid)

$(FLOW_BUILD)/$(1)/4_place.odb: $(FLOW_BUILD)/$(1)/3_grid.odb $(FLOW_DIR)/common/place.tcl \
    $(FLOW_DIR)/common/checks.tcl
	$(call flow_run,$(1),$(FLOW_DIR)/common/place.tcl,4_place)

$(FLOW_BUILD)/$(1)/4_place.def: $(FLOW_BUILD)/$(1)/4_place.odb

$(FLOW_BUILD)/$(1)/4_place.timing.rpt: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_DIR)/common/report.tcl
	$(call flow_run,$(1),$(FLOW_DIR)/common/report.tcl,report)
	@sed -n '/^clock /,/^failing/p' $$@

$(FLOW_BUILD)/$(1)/4_place.png: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_DIR)/common/picture.tcl
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) FLOW_STAGE=4_place QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit -no_init -no_splash $(FLOW_DIR)/common/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/$(1)/picture.log; exit 1; }
	@echo "picture: $$@"

flow-$(1)-floorplan: $(FLOW_BUILD)/$(1)/1_floorplan.odb
flow-$(1)-scan: $(FLOW_BUILD)/$(1)/2_scan.odb
flow-$(1)-grid: $(FLOW_BUILD)/$(1)/3_grid.odb
flow-$(1)-place: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_BUILD)/$(1)/4_place.timing.rpt
flow-$(1): flow-$(1)-place $(FLOW_BUILD)/$(1)/4_place.png flow-$(1)-check

flow-$(1)-check: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_CHECK_SCRIPTS)
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) $(VIEWER) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The same check must fail once a bank memory or the delay buffer is moved
flow-$(1)-check-fails: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_CHECK_SCRIPTS) $(FLOW_ROOT)/scripts/move_macro.tcl
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) $(VIEWER) -exit -no_init -no_splash scripts/move_macro.tcl \
	  > $(FLOW_BUILD)/$(1)/moved_macro.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/moved_macro.log; exit 1; }
	@grep "^moved" $(FLOW_BUILD)/$(1)/moved_macro.log
	@cd $(FLOW_ROOT) && if FLOW_LEVEL=$(1) FLOW_CHECK_DEF=$(FLOW_BUILD)/$(1)/moved_macro.def \
	  $(VIEWER) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/moved_macro.check 2>&1; \
	  then echo "check_floorplan passed a moved macro"; exit 1; \
	  else grep "FAIL" -A3 $(FLOW_BUILD)/$(1)/moved_macro.check; echo "check_floorplan failed the moved macro, as it must"; fi

.PHONY: flow-$(1) flow-$(1)-floorplan flow-$(1)-scan flow-$(1)-grid flow-$(1)-place flow-$(1)-check flow-$(1)-check-fails
endef

$(eval $(call flow_level,dpp_shaper))
$(eval $(call flow_level,iwana_dpp))

# The shaper's views, which the chip places as a block: each corner's
# timing model in a session of its own
SHAPER_VIEWS := $(FLOW_BUILD)/dpp_shaper
$(SHAPER_VIEWS)/dpp_shaper_%.lib: $(FLOW_BUILD)/dpp_shaper/4_place.odb $(FLOW_DIR)/dpp_shaper/abstract.tcl
	$(call flow_run,dpp_shaper,$(FLOW_DIR)/dpp_shaper/abstract.tcl,5_abstract_$*,FLOW_CORNER=$*)
$(SHAPER_VIEWS)/dpp_shaper.lef: $(SHAPER_VIEWS)/dpp_shaper_slow.lib
SHAPER_VIEW_FILES := $(SHAPER_VIEWS)/dpp_shaper.lef $(foreach corner,slow typ fast,$(SHAPER_VIEWS)/dpp_shaper_$(corner).lib)
$(FLOW_BUILD)/iwana_dpp/1_floorplan.odb: $(SHAPER_VIEW_FILES)
flow-dpp_shaper-views: $(SHAPER_VIEW_FILES)

flow: flow-dpp_shaper flow-iwana_dpp

# What the top-level Makefile takes from the layout: the placed databases
# for the early sign-off, and the steps that CI runs
EARLY_DB_dpp_shaper := $(FLOW_BUILD)/dpp_shaper/4_place.def
EARLY_DB_iwana_dpp := $(FLOW_BUILD)/iwana_dpp/4_place.def
FLOW_CI_STEPS := flow-dpp_shaper-place flow-dpp_shaper-check flow-dpp_shaper-check-fails \
  flow-iwana_dpp-place flow-iwana_dpp-check flow-iwana_dpp-check-fails

# Rerun one level from a stage on, keeping the stages before it:
# make flow-restart LEVEL=iwana_dpp FROM=3_grid
flow_before = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) \
  $(call flow_before,$(1),$(wordlist 2,9,$(2))))

flow-restart:
	@test -n "$(LEVEL)" -a -n "$(filter $(FROM),$(FLOW_STAGES))" || \
	  { echo "give LEVEL and FROM, one of $(FLOW_STAGES)"; exit 1; }
	rm -f $(FLOW_BUILD)/$(LEVEL)/$(FROM).odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) \
	  $(foreach stage,$(call flow_before,$(FROM),$(FLOW_STAGES)),-o $(FLOW_BUILD)/$(LEVEL)/$(stage).odb) \
	  flow-$(LEVEL)-place

.PHONY: flow flow-restart
