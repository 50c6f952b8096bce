# Layout targets

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)

# The router, which tools/tools.mk names with the folder of its hooks
# (FLOW_HOOKS), and the viewer for pictures and checks; both take
# OpenROAD's command line
ROUTER ?= openroad
VIEWER ?= openroad
FLOW_THREADS ?= 4

# A level's layout repeats exactly only at the thread count that made it:
# the two-lane chip's are pinned at 8, and revision 1.1 at 1.0's 4
FLOW_THREADS_iwana_dpp2 := 8
FLOW_THREADS_iwana_dpp2_133 := 8
FLOW_THREADS_iwana_dpp_1_1 := 4

# A speed grade's level, or a revision's, runs its base level's scripts with
# settings of its own
FLOW_BASE_dpp_shaper_133 := dpp_shaper
FLOW_BASE_iwana_dpp2_133 := iwana_dpp2
FLOW_BASE_iwana_dpp_1_1 := iwana_dpp
flow_base = $(or $(FLOW_BASE_$(1)),$(1))
flow_level_files = $(sort $(FLOW_DIR)/$(1)/$(2) $(FLOW_DIR)/$(call flow_base,$(1))/$(2))

FLOW_BUILD := build/flow
FLOW_STAGES := 1_floorplan 2_scan 3_grid 4_place 5_stitch 6_cts 7_groute 8_droute 9_final
FLOW_COMMON := $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/tracks.tcl
FLOW_LATER := $(FLOW_DIR)/common/checks.tcl $(FLOW_DIR)/common/clone_gates.tcl $(FLOW_DIR)/common/nets.tcl $(FLOW_DIR)/common/figures.tcl \
  $(FLOW_DIR)/common/margins.tcl $(FLOW_DIR)/common/spares.tcl $(if $(FLOW_HOOKS),$(wildcard $(FLOW_HOOKS)/*.tcl))
FLOW_CHECK_SCRIPTS := $(wildcard $(FLOW_ROOT)/scripts/check_floorplan*.tcl)
KLAYOUT ?= klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# A level's constraints, from its own settings or else its base level's
flow_settings_with = $(firstword $(shell grep -l '^set $(2) ' $(FLOW_DIR)/$(1)/settings.tcl) \
  $(FLOW_DIR)/$(call flow_base,$(1))/settings.tcl)
flow_sdc = $(shell sed -n 's/^set flow_sdc //p' $(call flow_settings_with,$(1),flow_sdc))
flow_mode_sdcs = $(sort $(shell sed -n 's/^set flow_modes {\(.*\)}/\1/p' $(call flow_settings_with,$(1),flow_modes) | \
  tr ' ' '\n' | grep '\.sdc$$'))

# Inputs of each level, which a scratch run may point elsewhere
FLOW_NETLIST_dpp_shaper ?= build/synth/dpp_shaper.v
FLOW_NETLIST_iwana_dpp ?= build/synth/iwana_dpp.v
FLOW_SDC_dpp_shaper ?= $(call flow_sdc,dpp_shaper)
FLOW_SDC_iwana_dpp ?= $(call flow_sdc,iwana_dpp)
FLOW_NETLIST_iwana_dpp2 ?= build/dpp2/synth/iwana_dpp2.v
FLOW_SDC_iwana_dpp2 ?= $(call flow_sdc,iwana_dpp2)
FLOW_NETLIST_dpp_shaper_133 ?= build/dpp2_133/synth/dpp_shaper_133.v
FLOW_SDC_dpp_shaper_133 ?= $(call flow_sdc,dpp_shaper_133)
FLOW_NETLIST_iwana_dpp2_133 ?= build/dpp2_133/synth/iwana_dpp2_133.v
FLOW_SDC_iwana_dpp2_133 ?= $(call flow_sdc,iwana_dpp2_133)
FLOW_NETLIST_iwana_dpp_1_1 ?= build/eco1/synth/iwana_dpp.v
FLOW_SDC_iwana_dpp_1_1 ?= $(call flow_sdc,iwana_dpp_1_1)

# Rewrite a stamp only when the content of its inputs changes, so that a
# stage is redone after an edit or a changed result before it, and not
# after a checkout or a touch
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run one stage: LEVEL, script, stage name, more settings
define flow_run
	@mkdir -p $(FLOW_BUILD)/$(1)
	@echo "== $(1) $(3)"
	cd $(FLOW_ROOT) && $(4) FLOW_LEVEL=$(1) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_NETLIST=$(abspath $(FLOW_NETLIST_$(1))) \
	  FLOW_SDC=$(abspath $(FLOW_SDC_$(1))) $(ROUTER) -exit -no_init -threads $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) \
	  -log $(FLOW_BUILD)/$(1)/$(3).log $(2) > /dev/null || \
	  { tail -20 $(FLOW_BUILD)/$(1)/$(3).log; exit 1; }
	@grep -h "^stage \|^check \|utilization\|^die \|^side \|^figures \|^chain" $(FLOW_BUILD)/$(1)/$(3).log || true
endef

# Script of each stage
flow_script_1_floorplan = $(FLOW_DIR)/$(call flow_base,$(1))/floorplan.tcl
flow_script_2_scan = $(FLOW_DIR)/common/scan.tcl
flow_script_3_grid = $(FLOW_DIR)/$(call flow_base,$(1))/grid.tcl
flow_script_4_place = $(FLOW_DIR)/common/place.tcl
flow_script_5_stitch = $(FLOW_DIR)/common/stitch.tcl
flow_script_6_cts = $(FLOW_DIR)/common/cts.tcl
flow_script_7_groute = $(FLOW_DIR)/common/groute.tcl
flow_script_8_droute = $(FLOW_DIR)/common/droute.tcl
flow_script_9_final = $(FLOW_DIR)/common/final.tcl

# One stage of a level: LEVEL, stage, stage before it, more inputs
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).inputs: $(call flow_script_$(2),$(1)) $(call flow_level_files,$(1),settings.tcl) \
    $(wildcard $(call flow_level_files,$(1),geometry.tcl)) $(FLOW_COMMON) \
    $(FLOW_LATER) $(call flow_mode_sdcs,$(1)) $(if $(3),$(FLOW_BUILD)/$(1)/$(3).def) $(4) FORCE
	$$(call flow_stamp,level=$(1) stage=$(2))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).inputs
	$$(call flow_run,$(1),$(call flow_script_$(2),$(1)),$(2))

$(FLOW_BUILD)/$(1)/$(2).def: $(FLOW_BUILD)/$(1)/$(2).odb
	@test -s $$@
endef

# Stages of one level
define flow_level
$(call flow_stage,$(1),1_floorplan,,$(FLOW_NETLIST_$(1)) $(FLOW_SDC_$(1)))
$(call flow_stage,$(1),2_scan,1_floorplan)
$(call flow_stage,$(1),3_grid,2_scan)
$(call flow_stage,$(1),4_place,3_grid)
$(call flow_stage,$(1),5_stitch,4_place)
$(call flow_stage,$(1),6_cts,5_stitch)
$(call flow_stage,$(1),7_groute,6_cts)
$(call flow_stage,$(1),8_droute,7_groute)
$(call flow_stage,$(1),9_final,8_droute)

$(FLOW_BUILD)/$(1)/scan_chains.txt: $(FLOW_BUILD)/$(1)/5_stitch.odb
	@test -s $$@

$(FLOW_BUILD)/$(1)/4_place.timing.rpt: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_DIR)/common/report.tcl
	$$(call flow_run,$(1),$(FLOW_DIR)/common/report.tcl,report)
	@sed -n '/^clock /,/^failing/p' $$@

$(FLOW_BUILD)/$(1)/4_place.png: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_DIR)/common/picture.tcl
	$$(call flow_picture,$(1),4_place,4_place)

# Picture of the routed level, drawn from its final DEF
$(FLOW_BUILD)/$(1)/final.png: $(FLOW_BUILD)/$(1)/9_final.def $(FLOW_DIR)/common/picture.tcl
	$$(call flow_picture,$(1),9_final,final)

# GDS: the final DEF streamed with the kit's layer map and the cells' own
# layouts; the chip also gets the kit's seal ring and its own fill (common/fill.py)
$(FLOW_BUILD)/$(1)/final.gds.inputs: $(FLOW_BUILD)/$(1)/9_final.def $(FLOW_DIR)/common/gds.py $(FLOW_DIR)/common/fill.py \
    $(call flow_level_files,$(1),gds_settings.py) $(call flow_level_files,$(1),settings.tcl) $(FLOW_GDS_INPUTS_$(1)) FORCE
	$$(call flow_stamp,level=$(1) gds)

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.gds.inputs
	@echo "== $(1) gds"
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) $(KLAYOUT) -n sg13g2 -zz -r $(FLOW_DIR)/common/gds.py \
	  > $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/gds.log; exit 1; }
	@grep "^gds\|^fill" $(FLOW_BUILD)/$(1)/gds.log || true

flow-$(1)-floorplan: $(FLOW_BUILD)/$(1)/1_floorplan.odb
flow-$(1)-scan: $(FLOW_BUILD)/$(1)/2_scan.odb
flow-$(1)-grid: $(FLOW_BUILD)/$(1)/3_grid.odb
flow-$(1)-place: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_BUILD)/$(1)/4_place.timing.rpt
flow-$(1)-stitch: $(FLOW_BUILD)/$(1)/5_stitch.odb
flow-$(1)-cts: $(FLOW_BUILD)/$(1)/6_cts.odb
flow-$(1)-groute: $(FLOW_BUILD)/$(1)/7_groute.odb
flow-$(1)-droute: $(FLOW_BUILD)/$(1)/8_droute.odb
flow-$(1)-final: $(FLOW_BUILD)/$(1)/9_final.odb
flow-$(1)-gds: $(FLOW_BUILD)/$(1)/final.gds
flow-$(1): flow-$(1)-place $(FLOW_BUILD)/$(1)/4_place.png flow-$(1)-check flow-$(1)-final \
  $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/final.png

# The chains of the final DEF against the chain list, and the same check
# on a list with two flops swapped, which it must fail
flow-$(1)-scan-check: $(FLOW_BUILD)/$(1)/9_final.def $(FLOW_ROOT)/scripts/check_scan.tcl
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) $(VIEWER) -exit -no_init -no_splash scripts/check_scan.tcl

flow-$(1)-scan-check-fails: $(FLOW_BUILD)/$(1)/9_final.def $(FLOW_ROOT)/scripts/check_scan.tcl
	@awk '/^[0-9]/ && ++n == 11 { held = $$$$0; next } /^[0-9]/ && n == 12 { print; print held; next } { print }' \
	  $(FLOW_BUILD)/$(1)/scan_chains.txt > $(FLOW_BUILD)/$(1)/scan_chains_swapped.txt
	@cd $(FLOW_ROOT) && if FLOW_LEVEL=$(1) FLOW_CHECK_CHAINS=$(FLOW_BUILD)/$(1)/scan_chains_swapped.txt \
	  $(VIEWER) -exit -no_init -no_splash scripts/check_scan.tcl > $(FLOW_BUILD)/$(1)/scan_swapped.check 2>&1; \
	  then echo "check_scan passed a chain list with two flops swapped"; exit 1; \
	  else grep "FAIL" -A2 $(FLOW_BUILD)/$(1)/scan_swapped.check | head -4; echo "check_scan failed the swapped list, as it must"; fi

flow-$(1)-check: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_CHECK_SCRIPTS)
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) $(VIEWER) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The same check must fail once a bank memory or the delay buffer is moved,
# and on the level without its spare groups
flow-$(1)-check-fails: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_CHECK_SCRIPTS) $(FLOW_ROOT)/scripts/move_macro.tcl \
    $(FLOW_ROOT)/scripts/strip_spares.tcl
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) $(VIEWER) -exit -no_init -no_splash scripts/move_macro.tcl \
	  > $(FLOW_BUILD)/$(1)/moved_macro.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/moved_macro.log; exit 1; }
	@grep "^moved" $(FLOW_BUILD)/$(1)/moved_macro.log
	@cd $(FLOW_ROOT) && if FLOW_LEVEL=$(1) FLOW_CHECK_DEF=$(FLOW_BUILD)/$(1)/moved_macro.def \
	  $(VIEWER) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/moved_macro.check 2>&1; \
	  then echo "check_floorplan passed a moved macro"; exit 1; \
	  else grep "FAIL" -A3 $(FLOW_BUILD)/$(1)/moved_macro.check; echo "check_floorplan failed the moved macro, as it must"; fi
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) $(VIEWER) -exit -no_init -no_splash scripts/strip_spares.tcl \
	  > $(FLOW_BUILD)/$(1)/no_spares.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/no_spares.log; exit 1; }
	@grep "^removed" $(FLOW_BUILD)/$(1)/no_spares.log
	@cd $(FLOW_ROOT) && if FLOW_LEVEL=$(1) FLOW_CHECK_DEF=$(FLOW_BUILD)/$(1)/no_spares.def \
	  $(VIEWER) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/no_spares.check 2>&1; \
	  then echo "check_floorplan passed a level without spares"; exit 1; \
	  else grep "FAIL" -A3 $(FLOW_BUILD)/$(1)/no_spares.check; echo "check_floorplan failed the level without spares, as it must"; fi

.PHONY: flow-$(1) flow-$(1)-floorplan flow-$(1)-scan flow-$(1)-grid flow-$(1)-place flow-$(1)-check flow-$(1)-check-fails \
  flow-$(1)-stitch flow-$(1)-cts flow-$(1)-groute flow-$(1)-droute flow-$(1)-final flow-$(1)-gds \
  flow-$(1)-scan-check flow-$(1)-scan-check-fails
endef

# Picture of a saved stage: LEVEL, stage, name of the picture
define flow_picture
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit -no_init -no_splash $(FLOW_DIR)/common/picture.tcl > $(FLOW_BUILD)/$(1)/picture_$(3).log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/$(1)/picture_$(3).log; exit 1; }
	@echo "picture: $(FLOW_BUILD)/$(1)/$(3).png"
endef

# The shaper's views, which the chip places as a block: each corner's
# timing model of the routed block in a session of its own
define shaper_views
$(FLOW_BUILD)/$(1)/views.inputs: $(FLOW_BUILD)/$(1)/9_final.def $(FLOW_DIR)/dpp_shaper/abstract.tcl \
    $(call flow_level_files,$(1),settings.tcl) $(FLOW_COMMON) $(FLOW_SDC_$(1)) FORCE
	$$(call flow_stamp,level=$(1) views)

$(FLOW_BUILD)/$(1)/views.done: $(FLOW_BUILD)/$(1)/views.inputs
	$$(call flow_run,$(1),$(FLOW_DIR)/dpp_shaper/abstract.tcl,views_slow,FLOW_CORNER=slow)
	$$(call flow_run,$(1),$(FLOW_DIR)/dpp_shaper/abstract.tcl,views_typ,FLOW_CORNER=typ)
	$$(call flow_run,$(1),$(FLOW_DIR)/dpp_shaper/abstract.tcl,views_fast,FLOW_CORNER=fast)
	@touch $$@

$(FLOW_BUILD)/$(1)/dpp_shaper.lef $(foreach corner,slow typ fast,$(FLOW_BUILD)/$(1)/dpp_shaper_$(corner).lib): \
    $(FLOW_BUILD)/$(1)/views.done
	@test -s $$@

flow-$(1)-views: $(FLOW_BUILD)/$(1)/dpp_shaper.lef $(foreach corner,slow typ fast,$(FLOW_BUILD)/$(1)/dpp_shaper_$(corner).lib)
.PHONY: flow-$(1)-views
endef
shaper_view_files = $(FLOW_BUILD)/$(1)/dpp_shaper.lef $(foreach corner,slow typ fast,$(FLOW_BUILD)/$(1)/dpp_shaper_$(corner).lib)
SHAPER_VIEWS := $(FLOW_BUILD)/dpp_shaper
SHAPER_VIEW_FILES := $(call shaper_view_files,dpp_shaper)

$(eval $(call shaper_views,dpp_shaper))
$(eval $(call flow_level,dpp_shaper))
FLOW_GDS_INPUTS_iwana_dpp := $(SHAPER_VIEWS)/final.gds
$(eval $(call flow_level,iwana_dpp))

# The chip's floorplan reads the shaper's views, and its stitching the
# shaper's chain
$(FLOW_BUILD)/iwana_dpp/1_floorplan.inputs: $(SHAPER_VIEW_FILES)
$(FLOW_BUILD)/iwana_dpp/5_stitch.inputs: $(SHAPER_VIEWS)/scan_chains.txt

# Revision 1.1: the chip laid out again on the patched RTL's netlist, with
# the released shaper
FLOW_GDS_INPUTS_iwana_dpp_1_1 := $(SHAPER_VIEWS)/final.gds
$(eval $(call flow_level,iwana_dpp_1_1))
$(FLOW_BUILD)/iwana_dpp_1_1/1_floorplan.inputs: $(SHAPER_VIEW_FILES)
$(FLOW_BUILD)/iwana_dpp_1_1/5_stitch.inputs: $(SHAPER_VIEWS)/scan_chains.txt

# The two-lane derivative places the released shaper twice
FLOW_GDS_INPUTS_iwana_dpp2 := $(SHAPER_VIEWS)/final.gds
$(eval $(call flow_level,iwana_dpp2))
$(FLOW_BUILD)/iwana_dpp2/1_floorplan.inputs: $(SHAPER_VIEW_FILES)
$(FLOW_BUILD)/iwana_dpp2/5_stitch.inputs: $(SHAPER_VIEWS)/scan_chains.txt

# The speed grade: the shaper laid out again at 133.3 MHz, placed twice
$(eval $(call flow_level,dpp_shaper_133))
$(eval $(call shaper_views,dpp_shaper_133))
FLOW_GDS_INPUTS_iwana_dpp2_133 := $(FLOW_BUILD)/dpp_shaper_133/final.gds
$(eval $(call flow_level,iwana_dpp2_133))
$(FLOW_BUILD)/iwana_dpp2_133/1_floorplan.inputs: $(call shaper_view_files,dpp_shaper_133)
$(FLOW_BUILD)/iwana_dpp2_133/5_stitch.inputs: $(FLOW_BUILD)/dpp_shaper_133/scan_chains.txt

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
  $(call flow_before,$(1),$(wordlist 2,99,$(2))))

flow-restart:
	@test -n "$(LEVEL)" -a -n "$(filter $(FROM),$(FLOW_STAGES))" || \
	  { echo "give LEVEL and FROM, one of $(FLOW_STAGES)"; exit 1; }
	rm -f $(FLOW_BUILD)/$(LEVEL)/$(FROM).odb $(FLOW_BUILD)/$(LEVEL)/$(FROM).inputs
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) \
	  $(foreach stage,$(call flow_before,$(FROM),$(FLOW_STAGES)),-o $(FLOW_BUILD)/$(LEVEL)/$(stage).odb \
	    -o $(FLOW_BUILD)/$(LEVEL)/$(stage).inputs) \
	  flow-$(LEVEL)-final

.PHONY: flow flow-restart

# Views for integration, from the final layout and sign-off's output
include $(FLOW_DIR)/handoff.mk
