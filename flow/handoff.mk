# Hand-off views of the chip

HANDOFF_DIR ?= build/handoff
HANDOFF_NEW = $(HANDOFF_DIR).new
HANDOFF_WORK = $(HANDOFF_DIR)_work

# The chip's layout: the flow's final stage, or a revision's own
HANDOFF_LAYOUT ?= $(FLOW_BUILD)/iwana_dpp
HANDOFF_STAGE ?= 9_final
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
  $(foreach corner,$(HANDOFF_CORNERS),iwana_dpp_shift_$(corner).lib) \
  iwana_dpp.v dpp_shaper.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
  $(notdir $(HANDOFF_SDCS)) iwana_dpp_pads.csv

# Inputs are checked, never made, so that the hand-off starts neither the
# layout flow nor sign-off
HANDOFF_INPUTS = $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).odb \
  $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def $(FLOW_BUILD)/dpp_shaper/9_final.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/dpp_shaper/dpp_shaper_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(SIGNOFF_OUT_$(level))/layout/final.v $(SIGNOFF_OUT_$(level))/layout/final.def \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner)))) \
  $(HANDOFF_SDCS) $(FLOW_DIR)/iwana_dpp/handoff.tcl $(FLOW_DIR)/iwana_dpp/pad_table.py

# Timing model of one mode and corner in a session of its own, and the
# abstract with the first: mode, corner, 1 for the abstract
define handoff_views
	@echo "== handoff $(1) $(2)"
	cd $(FLOW_ROOT) && FLOW_LEVEL=iwana_dpp FLOW_CORNER=$(2) FLOW_SDC=$(abspath constraints/iwana_dpp_$(1).sdc) \
	  FLOW_SPEF=$(abspath $(call handoff_spef,iwana_dpp,$(2))) FLOW_HANDOFF_DIR=$(abspath $(HANDOFF_NEW)) \
	  FLOW_HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) FLOW_HANDOFF_LEF=$(3) FLOW_HANDOFF_MODE=$(1) \
	  FLOW_HANDOFF_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) FLOW_HANDOFF_STAGE=$(HANDOFF_STAGE) \
	  $(ROUTER) -exit -no_init -threads $(FLOW_THREADS) -log $(HANDOFF_WORK)/views_$(1)_$(2).log \
	  $(FLOW_DIR)/iwana_dpp/handoff.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/views_$(1)_$(2).log; exit 1; }
	@grep -h "^handoff:\|WARNING" $(HANDOFF_WORK)/views_$(1)_$(2).log || true
endef

handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: make flow and a sign-off run of both levels write these"; exit 1; fi

# Check that sign-off read the layouts handed off, and that the GDS is not
# older than the chip's DEF
	@cmp -s $(SIGNOFF_OUT_iwana_dpp)/layout/final.def $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def || \
	  { echo "handoff: sign-off read another layout of iwana_dpp than $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def"; exit 1; }
	@cmp -s $(SIGNOFF_OUT_dpp_shaper)/layout/final.def $(FLOW_BUILD)/dpp_shaper/9_final.def || \
	  { echo "handoff: sign-off read another layout of dpp_shaper than $(FLOW_BUILD)/dpp_shaper/9_final.def"; exit 1; }
	@test ! $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def -nt $(HANDOFF_LAYOUT)/final.gds || \
	  { echo "handoff: $(HANDOFF_LAYOUT)/final.gds is older than its DEF"; exit 1; }

	@rm -rf $(HANDOFF_NEW) && mkdir -p $(HANDOFF_NEW) $(HANDOFF_WORK)
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_NEW)/iwana_dpp.gds
	$(foreach level,$(HANDOFF_LEVELS),cp $(SIGNOFF_OUT_$(level))/layout/final.v $(HANDOFF_NEW)/$(level).v;)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call handoff_spef,$(level),$(corner)) $(HANDOFF_NEW)/$(level)_$(corner).spef;))
	cp $(HANDOFF_SDCS) $(HANDOFF_NEW)/
	$(call handoff_views,func,slow,1)
	$(call handoff_views,func,typ,0)
	$(call handoff_views,func,fast,0)
	$(call handoff_views,shift,slow,0)
	$(call handoff_views,shift,typ,0)
	$(call handoff_views,shift,fast,0)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/pad_table.py --def $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def \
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

# Read-back of the views, as an integrator reads them
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA ?= sta
HANDOFF_CHECK_MODES := func shift
HANDOFF_CHECK_CORNERS := slow typ fast
HANDOFF_READBACK ?= doc/handoff_readback.rst

# Commit of the sign-off run in SIGNOFF_OUT_iwana_dpp, which the figures of the
# notes name; the read-back checks it against the sources that the run read
SIGNOFF_COMMIT ?= b173ef7

HANDOFF_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_LIBS_slow = $(CHECKS_LIBS_slow)
HANDOFF_LIBS_typ = $(HANDOFF_CELLS)_typ_1p20V_25C.lib $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(BANK_SRAM)_typ_1p20V_25C.lib $(CHECKS_KIT)/sg13g2_sram/lib/$(COEF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(CHECKS_LIBS_fast)

handoff_layout_run = $(HANDOFF_KLAYOUT_PYTHON) $(FLOW_DIR)/iwana_dpp/check_handoff_layout.py --lef $(1) --gds $(2) \
  --pads $(3) --json $(4)
handoff_pads_run = $(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/check_handoff_pads.py $(1) --json $(2)

# Timing models of one mode: mode, model folder, JSON
handoff_models_run = $(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/check_handoff_lib.py --mode $(1) \
  --sdc $(2)/iwana_dpp_$(1).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(2)/iwana_dpp_$(if $(filter shift,$(1)),shift_)$(corner).lib \
    --cells $(corner)=$(HANDOFF_CELLS)_$(HANDOFF_SPEF_$(corner)).lib) --json $(3)

# Both levels timed flat in OpenSTA, one session for each mode and corner, the
# modes of a corner side by side: view folder, modes, corners, output folder.
# The typical corner is timed too, so that every SPEF is read back once.
handoff_timing_run = mkdir -p $(4); status=0; \
  for corner in $(3); do \
    case $$corner in $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(corner)$(case_end) spef=$(HANDOFF_SPEF_$(corner)); \
      libs="$(HANDOFF_LIBS_$(corner))";;) esac; \
    test -n "$$libs" || { echo "timing: no Liberty files for $$corner"; exit 1; }; \
    for mode in $(2); do \
      HANDOFF_DIR=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SPEF_CORNER=$$spef HANDOFF_LIBS="$$libs" \
      HANDOFF_REPORT=$(SIGNOFF_OUT_iwana_dpp)/report.json HANDOFF_OUT=$(4)/$$mode-$$corner.json \
        $(HANDOFF_STA) -no_init -exit $(FLOW_DIR)/iwana_dpp/handoff_timing.tcl > $(4)/$$mode-$$corner.log 2>&1 & pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; pids=""; \
    for mode in $(2); do grep "^timing: \(ok\|FAIL\|PASS\|ERROR\)" $(4)/$$mode-$$corner.log || status=1; done; \
  done; \
  test $$status -eq 0

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	echo "== handoff-check: pad and bonding table"; \
	$(call handoff_pads_run,$(HANDOFF_DIR)/iwana_dpp_pads.csv,$(HANDOFF_CHECK_DIR)/pads.json) || status=1; \
	echo "== handoff-check: abstract and layout"; \
	$(call handoff_layout_run,$(HANDOFF_DIR)/iwana_dpp.lef,$(HANDOFF_DIR)/iwana_dpp.gds,$(HANDOFF_DIR)/iwana_dpp_pads.csv,$(HANDOFF_CHECK_DIR)/layout.json) || status=1; \
	echo "== handoff-check: timing models, func"; \
	$(call handoff_models_run,func,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/liberty_func.json) || status=1; \
	echo "== handoff-check: timing models, shift"; \
	$(call handoff_models_run,shift,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/liberty_shift.json) || status=1; \
	echo "== handoff-check: netlists, parasitics and constraints"; \
	( $(call handoff_timing_run,$(HANDOFF_DIR),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/timing) ) || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL, $(HANDOFF_READBACK) is left as it was"; exit 1; fi
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/handoff_readback.py --check-dir $(HANDOFF_CHECK_DIR) --views $(HANDOFF_DIR) \
	  --report $(SIGNOFF_OUT_iwana_dpp)/report.json --commit $(SIGNOFF_COMMIT) --corners "$(HANDOFF_CHECK_CORNERS)" \
	  --out $(HANDOFF_READBACK)
	@echo "handoff-check: PASS"

# Each read-back fails on a view with a planted fault
HANDOFF_PLANTED := $(HANDOFF_CHECK_DIR)/planted

handoff-check-fails:
	@rm -rf $(HANDOFF_PLANTED) && mkdir -p $(HANDOFF_PLANTED)/views
	@for file in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_PLANTED)/views/$$file; done
	$(HANDOFF_KLAYOUT_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py gds --lef $(HANDOFF_DIR)/iwana_dpp.lef --pin adc0_clk \
	  $(HANDOFF_DIR)/iwana_dpp.gds $(HANDOFF_PLANTED)/moved_pad.gds
	$(call must_fail,handoff-check-fails layout,$(call handoff_layout_run,$(HANDOFF_DIR)/iwana_dpp.lef,$(HANDOFF_PLANTED)/moved_pad.gds,$(HANDOFF_DIR)/iwana_dpp_pads.csv,$(HANDOFF_PLANTED)/layout.json),$(HANDOFF_PLANTED)/layout.log,LEF pin adc0_clk at .* matches 0 bond pads)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py liberty --pin ro_valid --add 6.0 \
	  $(HANDOFF_DIR)/iwana_dpp_slow.lib $(HANDOFF_PLANTED)/iwana_dpp_slow.lib
	@mkdir -p $(HANDOFF_PLANTED)/slow_model && cp $(HANDOFF_PLANTED)/iwana_dpp_slow.lib $(HANDOFF_PLANTED)/slow_model/ && \
	  for file in iwana_dpp_typ.lib iwana_dpp_fast.lib iwana_dpp_func.sdc; do \
	    ln -sf $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_PLANTED)/slow_model/$$file; done
	$(call must_fail,handoff-check-fails model,$(call handoff_models_run,func,$(HANDOFF_PLANTED)/slow_model,$(HANDOFF_PLANTED)/liberty.json),$(HANDOFF_PLANTED)/liberty.log,FAIL readout data clock-to-out max is 1[2-9]\.[0-9]* ns at slow)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py table --swap spi_miso ro_ready \
	  $(HANDOFF_DIR)/iwana_dpp_pads.csv $(HANDOFF_PLANTED)/swapped_pads.csv
	$(call must_fail,handoff-check-fails edge groups,$(call handoff_pads_run,$(HANDOFF_PLANTED)/swapped_pads.csv,$(HANDOFF_PLANTED)/swapped.json),$(HANDOFF_PLANTED)/swapped.log,east edge lacks spi_miso)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py table --unbond VDD north \
	  $(HANDOFF_DIR)/iwana_dpp_pads.csv $(HANDOFF_PLANTED)/unbonded_pads.csv
	$(call must_fail,handoff-check-fails core pair,$(call handoff_pads_run,$(HANDOFF_PLANTED)/unbonded_pads.csv,$(HANDOFF_PLANTED)/unbonded.json),$(HANDOFF_PLANTED)/unbonded.log,north edge has no core pair)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py sdc --clock core_clk --period 8.0 \
	  $(HANDOFF_DIR)/iwana_dpp_func.sdc $(HANDOFF_PLANTED)/iwana_dpp_func.sdc
	@ln -sf $(abspath $(HANDOFF_PLANTED))/iwana_dpp_func.sdc $(HANDOFF_PLANTED)/views/iwana_dpp_func.sdc
	$(call must_fail,handoff-check-fails timing,$(call handoff_timing_run,$(HANDOFF_PLANTED)/views,func,slow,$(HANDOFF_PLANTED)/timing),$(HANDOFF_PLANTED)/timing.log,FAIL func slow setup)
	@echo "handoff-check-fails: every read-back failed its planted fault"

.PHONY: handoff-check handoff-check-fails
