# Hand-off views of the chip

HANDOFF_DIR := build/handoff
HANDOFF_NEW := build/handoff.new
HANDOFF_WORK := build/handoff_work
HANDOFF_PYTHON ?= python3
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_typ := typ_1p20V_25C
HANDOFF_SPEF_fast := fast_1p32V_m40C
HANDOFF_LEVELS := iwana_dpp dpp_shaper
HANDOFF_SDCS := constraints/iwana_dpp_func.sdc constraints/iwana_dpp_shift.sdc

# Sign-off's own output of each level, as scripts/checks.mk names it
SIGNOFF_OUT_iwana_dpp ?= build/signoff/iwana_dpp
SIGNOFF_OUT_dpp_shaper ?= build/signoff/dpp_shaper
handoff_spef = $(SIGNOFF_OUT_$(1))/parasitics/$(HANDOFF_SPEF_$(2)).spef

HANDOFF_FILES := iwana_dpp.gds iwana_dpp.lef $(foreach corner,$(HANDOFF_CORNERS),iwana_dpp_$(corner).lib) \
  iwana_dpp.v dpp_shaper.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
  $(notdir $(HANDOFF_SDCS)) iwana_dpp_pads.csv

# Inputs are checked, never made, so that the hand-off starts neither the
# layout flow nor sign-off
HANDOFF_INPUTS := $(FLOW_BUILD)/iwana_dpp/final.gds $(FLOW_BUILD)/iwana_dpp/9_final.odb \
  $(FLOW_BUILD)/iwana_dpp/9_final.def $(FLOW_BUILD)/dpp_shaper/9_final.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/dpp_shaper/dpp_shaper_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(SIGNOFF_OUT_$(level))/layout/final.v $(SIGNOFF_OUT_$(level))/layout/final.def \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner)))) \
  $(HANDOFF_SDCS) $(FLOW_DIR)/iwana_dpp/handoff.tcl $(FLOW_DIR)/iwana_dpp/pad_table.py

# Timing model of one corner in a session of its own, and the abstract with
# the first: corner, 1 for the abstract
define handoff_views
	@echo "== handoff $(1)"
	cd $(FLOW_ROOT) && FLOW_LEVEL=iwana_dpp FLOW_CORNER=$(1) FLOW_SDC=$(abspath constraints/iwana_dpp_func.sdc) \
	  FLOW_SPEF=$(abspath $(call handoff_spef,iwana_dpp,$(1))) FLOW_HANDOFF_DIR=$(abspath $(HANDOFF_NEW)) \
	  FLOW_HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) FLOW_HANDOFF_LEF=$(2) \
	  $(ROUTER) -exit -no_init -threads $(FLOW_THREADS) -log $(HANDOFF_WORK)/views_$(1).log \
	  $(FLOW_DIR)/iwana_dpp/handoff.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
	@grep -h "^handoff:\|WARNING" $(HANDOFF_WORK)/views_$(1).log || true
endef

handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: make flow and a sign-off run of both levels write these"; exit 1; fi

# Check that sign-off read the layouts handed off, and that the GDS is not
# older than the chip's DEF
	@$(foreach level,$(HANDOFF_LEVELS),cmp -s $(SIGNOFF_OUT_$(level))/layout/final.def $(FLOW_BUILD)/$(level)/9_final.def || \
	  { echo "handoff: sign-off read another layout of $(level) than $(FLOW_BUILD)/$(level)/9_final.def"; exit 1; };)
	@test ! $(FLOW_BUILD)/iwana_dpp/9_final.def -nt $(FLOW_BUILD)/iwana_dpp/final.gds || \
	  { echo "handoff: $(FLOW_BUILD)/iwana_dpp/final.gds is older than its DEF, run make flow"; exit 1; }

	@rm -rf $(HANDOFF_NEW) && mkdir -p $(HANDOFF_NEW) $(HANDOFF_WORK)
	cp $(FLOW_BUILD)/iwana_dpp/final.gds $(HANDOFF_NEW)/iwana_dpp.gds
	$(foreach level,$(HANDOFF_LEVELS),cp $(SIGNOFF_OUT_$(level))/layout/final.v $(HANDOFF_NEW)/$(level).v;)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call handoff_spef,$(level),$(corner)) $(HANDOFF_NEW)/$(level)_$(corner).spef;))
	cp $(HANDOFF_SDCS) $(HANDOFF_NEW)/
	$(call handoff_views,slow,1)
	$(call handoff_views,typ,0)
	$(call handoff_views,fast,0)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/pad_table.py --def $(FLOW_BUILD)/iwana_dpp/9_final.def \
	  --out $(HANDOFF_NEW)/iwana_dpp_pads.csv

# Replace the old views only once every new one is written
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_NEW)/$$file || { echo "handoff: $(HANDOFF_NEW)/$$file was not written"; exit 1; }; \
	done
	@test $$(ls $(HANDOFF_NEW) | wc -l) -eq $(words $(HANDOFF_FILES)) || \
	  { echo "handoff: $(HANDOFF_NEW) holds more than the views:"; ls $(HANDOFF_NEW); exit 1; }
	@rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_NEW) $(HANDOFF_DIR)
	@for file in $(HANDOFF_FILES); do \
	  printf 'handoff: wrote %-40s %12s bytes\n' $(HANDOFF_DIR)/$$file $$(stat -c %s $(HANDOFF_DIR)/$$file); \
	done

.PHONY: handoff
