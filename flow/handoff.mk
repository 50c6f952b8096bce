# Hand-off views of the chip

HANDOFF_DIR ?= build/handoff
HANDOFF_NEW = $(HANDOFF_DIR).new
HANDOFF_WORK = $(HANDOFF_DIR)_work

# The chip's level and layout: the flow's final stage, or a revision's own.
# The level names the views; a speed grade's netlist, abstract and models keep
# its base design's module, and its shaper's views keep the block's module.
HANDOFF_TOP ?= iwana_dpp
HANDOFF_MODULE ?= $(HANDOFF_TOP)
HANDOFF_SHAPER ?= dpp_shaper
HANDOFF_SHAPER_MODULE := dpp_shaper
HANDOFF_LAYOUT ?= $(FLOW_BUILD)/$(HANDOFF_TOP)
HANDOFF_STAGE ?= 9_final
HANDOFF_PYTHON ?= python3
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_typ := typ_1p20V_25C
HANDOFF_SPEF_fast := fast_1p32V_m40C
HANDOFF_LEVELS := $(HANDOFF_TOP) $(HANDOFF_SHAPER)

# Constraints of each mode, handed off under their own names
HANDOFF_SDC_func ?= constraints/iwana_dpp_func.sdc
HANDOFF_SDC_shift ?= constraints/iwana_dpp_shift.sdc
HANDOFF_SDCS := $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)

# Board budgets that follow from the chip's clock: the core period and the
# bound from an asynchronous pin to its first synchronizer stage
HANDOFF_CORE_PERIOD ?= 8.5106
HANDOFF_ASYNC_BOUND ?= 8.0

# Sign-off's own output of each level, as scripts/checks.mk names it
SIGNOFF_OUT_iwana_dpp ?= build/signoff/iwana_dpp
SIGNOFF_OUT_dpp_shaper ?= build/signoff/dpp_shaper
SIGNOFF_OUT_$(HANDOFF_SHAPER) ?= build/signoff/$(HANDOFF_SHAPER)
handoff_spef = $(SIGNOFF_OUT_$(1))/parasitics/$(HANDOFF_SPEF_$(2)).spef

HANDOFF_FILES := $(HANDOFF_TOP).gds $(HANDOFF_TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_shift_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(level).v) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
  $(notdir $(HANDOFF_SDCS)) $(HANDOFF_TOP)_pads.csv

# A level with lanes hands off its bank-read table as well, measured on the
# routed netlist with the slow corner's sign-off parasitics, and names the
# notes' copy that must agree with it
HANDOFF_LANES ?=
HANDOFF_BANK_TABLE = $(if $(HANDOFF_LANES),$(HANDOFF_TOP)_bank_read.rst)
HANDOFF_BANK_NOTES ?=
ifneq ($(HANDOFF_LANES),)
HANDOFF_FILES += $(HANDOFF_BANK_TABLE)
endif

# Make targets that write and read back these views, as the generated files name them
HANDOFF_TARGET ?= handoff

# Inputs are checked, never made, so that the hand-off starts neither the
# layout flow nor sign-off
HANDOFF_SHAPER_LAYOUT = $(FLOW_BUILD)/$(HANDOFF_SHAPER)
HANDOFF_INPUTS = $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).odb \
  $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def $(HANDOFF_SHAPER_LAYOUT)/9_final.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SHAPER_LAYOUT)/$(HANDOFF_SHAPER_MODULE)_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(SIGNOFF_OUT_$(level))/layout/final.v $(SIGNOFF_OUT_$(level))/layout/final.def \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner)))) \
  $(HANDOFF_SDCS) $(FLOW_DIR)/iwana_dpp/handoff.tcl $(FLOW_DIR)/iwana_dpp/pad_table.py
ifneq ($(HANDOFF_LANES),)
HANDOFF_INPUTS += $(SHAPER_VIEW_slow) $(HANDOFF_BANK_NOTES)
endif

# Time the bank read with the hand-off's own shaper and functional SDC
handoff handoff-check handoff-check-fails: SHAPER_VIEW_slow = $(HANDOFF_SHAPER_LAYOUT)/$(HANDOFF_SHAPER_MODULE)_slow.lib
handoff handoff-check handoff-check-fails: FLAT_SDC_func = $(HANDOFF_SDC_func)

# Whether a sign-off report lists a file among its inputs with its present
# SHA-256: report, file
handoff_signoff_read = $(HANDOFF_PYTHON) -c 'import hashlib, json, sys; \
  inputs = json.load(open(sys.argv[1])).get("inputs", {}); \
  same = inputs.get(sys.argv[2]) == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
  same or print(f"handoff: FAIL {sys.argv[1]} gives no input {sys.argv[2]} with its SHA-256"); \
  sys.exit(not same)' $(1) $(2)

# Timing model of one mode and corner in a session of its own, and the
# abstract with the first: mode, corner, 1 for the abstract
define handoff_views
	@echo "== handoff $(1) $(2)"
	cd $(FLOW_ROOT) && FLOW_LEVEL=$(HANDOFF_TOP) FLOW_CORNER=$(2) FLOW_SDC=$(abspath $(HANDOFF_SDC_$(1))) \
	  FLOW_SPEF=$(abspath $(call handoff_spef,$(HANDOFF_TOP),$(2))) FLOW_HANDOFF_DIR=$(abspath $(HANDOFF_NEW)) \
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
# older than the chip's DEF. Sign-off writes the DEF again, which lists a
# region's group members in another order, so a chip with a region is known
# by the SHA-256 that sign-off's report gives for its input DEF.
	@cmp -s $(SIGNOFF_OUT_$(HANDOFF_TOP))/layout/final.def $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def || \
	  $(call handoff_signoff_read,$(SIGNOFF_OUT_$(HANDOFF_TOP))/report.json,$(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def) || \
	  { echo "handoff: sign-off read another layout of $(HANDOFF_TOP) than $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def"; exit 1; }
	@cmp -s $(SIGNOFF_OUT_$(HANDOFF_SHAPER))/layout/final.def $(HANDOFF_SHAPER_LAYOUT)/9_final.def || \
	  { echo "handoff: sign-off read another layout of $(HANDOFF_SHAPER) than $(HANDOFF_SHAPER_LAYOUT)/9_final.def"; exit 1; }
	@test ! $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def -nt $(HANDOFF_LAYOUT)/final.gds || \
	  { echo "handoff: $(HANDOFF_LAYOUT)/final.gds is older than its DEF"; exit 1; }

	@rm -rf $(HANDOFF_NEW) && mkdir -p $(HANDOFF_NEW) $(HANDOFF_WORK)
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_NEW)/$(HANDOFF_TOP).gds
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
	  --out $(HANDOFF_NEW)/$(HANDOFF_TOP)_pads.csv
ifneq ($(HANDOFF_LANES),)
	@echo "== handoff bank read, lanes $(handoff_lane_numbers)"
	@$(call handoff_bank_run,$(HANDOFF_NEW),$(HANDOFF_WORK)/bank)
	$(call handoff_bank_table_run,$(HANDOFF_WORK)/bank/latency.log,$(HANDOFF_NEW)/$(HANDOFF_BANK_TABLE),make $(HANDOFF_TARGET))
endif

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

# A commit whose constraints the handed-off SDC files must equal byte for
# byte, a read-back document whose pad table every lead must keep, and more
# options of the read-back document
HANDOFF_SDC_REFERENCE ?=
HANDOFF_PADS_REFERENCE ?=
HANDOFF_READBACK_OPTIONS ?=

HANDOFF_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_LIBS_slow = $(CHECKS_LIBS_slow)
HANDOFF_LIBS_typ = $(HANDOFF_CELLS)_typ_1p20V_25C.lib $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(BANK_SRAM)_typ_1p20V_25C.lib $(CHECKS_KIT)/sg13g2_sram/lib/$(COEF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(CHECKS_LIBS_fast)

# A chip whose pad cells may change from the reference table's lists each
# lead whose cell changed, and fails on any other change
HANDOFF_PADS_CELL_CHANGES ?=

handoff_layout_run = $(HANDOFF_KLAYOUT_PYTHON) $(FLOW_DIR)/iwana_dpp/check_handoff_layout.py --lef $(1) --gds $(2) \
  --pads $(3) --json $(4) --top $(HANDOFF_MODULE)
handoff_pads_run = $(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/check_handoff_pads.py $(1) --json $(2) \
  $(if $(HANDOFF_PADS_REFERENCE),--reference $(HANDOFF_PADS_REFERENCE)) $(if $(HANDOFF_PADS_CELL_CHANGES),--cell-changes)

# Timing models of one mode: mode, model folder, JSON
handoff_models_run = $(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/check_handoff_lib.py --mode $(1) \
  --sdc $(2)/$(notdir $(HANDOFF_SDC_$(1))) --cell $(HANDOFF_MODULE) \
  $(if $(filter func,$(1)),--core-period $(HANDOFF_CORE_PERIOD) --async-bound $(HANDOFF_ASYNC_BOUND)) \
  $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(2)/$(HANDOFF_TOP)_$(if $(filter shift,$(1)),shift_)$(corner).lib \
    --cells $(corner)=$(HANDOFF_CELLS)_$(HANDOFF_SPEF_$(corner)).lib) --json $(3)

# Both levels timed flat in OpenSTA, one session for each mode and corner, the
# modes of a corner side by side: view folder, modes, corners, output folder.
# The typical corner is timed too, so that every SPEF is read back once. A
# worst path that one shaper holds alone is held to the shaper's own run.
handoff_timing_run = mkdir -p $(4); status=0; \
  for corner in $(3); do \
    case $$corner in $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(corner)$(case_end) spef=$(HANDOFF_SPEF_$(corner)); \
      libs="$(HANDOFF_LIBS_$(corner))";;) esac; \
    test -n "$$libs" || { echo "timing: no Liberty files for $$corner"; exit 1; }; \
    for mode in $(2); do \
      case $$mode in $(foreach mode,$(HANDOFF_CHECK_MODES),$(mode)$(case_end) sdc=$(notdir $(HANDOFF_SDC_$(mode)));;) esac; \
      HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_MODULE=$(HANDOFF_MODULE) HANDOFF_SHAPER=$(HANDOFF_SHAPER) \
      HANDOFF_DIR=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SPEF_CORNER=$$spef HANDOFF_LIBS="$$libs" \
      HANDOFF_SDC=$(1)/$$sdc HANDOFF_REPORT=$(SIGNOFF_OUT_$(HANDOFF_TOP))/report.json \
      HANDOFF_BLOCK_REPORT=$(SIGNOFF_OUT_$(HANDOFF_SHAPER))/report.json HANDOFF_OUT=$(4)/$$mode-$$corner.json \
        $(HANDOFF_STA) -no_init -exit $(FLOW_DIR)/iwana_dpp/handoff_timing.tcl > $(4)/$$mode-$$corner.log 2>&1 & pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; pids=""; \
    for mode in $(2); do grep "^timing: \(ok\|FAIL\|PASS\|ERROR\)" $(4)/$$mode-$$corner.log || status=1; done; \
  done; \
  test $$status -eq 0

# Bank read of every lane at the slow corner, on a view folder's netlist and
# SPEF: view folder, output folder; and its table: log, table, make target
handoff_lane_numbers = $(shell seq 0 $$(($(HANDOFF_LANES) - 1)))
handoff_bank_run = mkdir -p $(2) && ( LATENCY_TOP=$(HANDOFF_MODULE) LATENCY_LANES="$(handoff_lane_numbers)" \
  $(call latency_run,$(1)/$(HANDOFF_TOP).v,$(1)/$(HANDOFF_TOP)_slow.spef,propagated,$(2)/latency.log) ) > $(2)/lines.log; \
  status=$$?; grep "^latency: \(PASS\|FAIL\|ERROR\)" $(2)/lines.log || status=1; test $$status -eq 0
handoff_bank_table_run = $(CHECKS_PYTHON) scripts/latency_table.py $(1) --lanes $(HANDOFF_LANES) \
  --run "routed netlist and slow-corner sign-off parasitics in $(HANDOFF_DIR)" --check "scripts/bank_latency.tcl" \
  --target "$(3)" --out $(2)

# The handed-off table and the notes' copy against the table measured again
# on the views: measured table, handed-off table, JSON; and the whole
# read-back: view folder, output folder
handoff_bank_compare = $(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/check_handoff_bank.py --measured $(1) --table $(2) \
  --notes $(HANDOFF_BANK_NOTES) --lanes $(HANDOFF_LANES) --json $(3)
handoff_bank_check = $(call handoff_bank_run,$(1),$(2)) && \
  $(call handoff_bank_table_run,$(2)/latency.log,$(2)/measured.rst,make $(HANDOFF_TARGET)-check) && \
  $(call handoff_bank_compare,$(2)/measured.rst,$(1)/$(HANDOFF_BANK_TABLE),$(2)/bank.json)
handoff_bank_step = $(if $(HANDOFF_LANES),echo "== handoff-check: bank-read table"; \
  ( $(call handoff_bank_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/bank) ) || status=1;)

# Each handed-off SDC against the same file of the reference commit: view
# folder, commit, output folder
handoff_sdc_run = mkdir -p $(3); status=0; \
  for sdc in $(notdir $(HANDOFF_SDCS)); do \
    if git show $(2):constraints/$$sdc > $(3)/reference_$$sdc && cmp -s $(3)/reference_$$sdc $(1)/$$sdc; then \
      echo "sdc: ok   $(1)/$$sdc equals constraints/$$sdc of commit $(2)"; \
    else echo "sdc: FAIL $(1)/$$sdc differs from constraints/$$sdc of commit $(2)"; status=1; fi; \
  done; \
  test $$status -eq 0
handoff_sdc_step = $(if $(HANDOFF_SDC_REFERENCE),echo "== handoff-check: constraints against commit $(HANDOFF_SDC_REFERENCE)"; \
  ( $(call handoff_sdc_run,$(HANDOFF_DIR),$(HANDOFF_SDC_REFERENCE),$(HANDOFF_CHECK_DIR)/sdc) ) || status=1;)

# View names that the read-back document gives, where they are not 1.0's
handoff_readback_names = $(if $(filter-out dpp_shaper,$(HANDOFF_SHAPER)),--shaper $(HANDOFF_SHAPER)) \
  $(if $(filter-out iwana_dpp_func.sdc,$(notdir $(HANDOFF_SDC_func))),--sdc-func $(notdir $(HANDOFF_SDC_func))) \
  $(if $(filter-out iwana_dpp_shift.sdc,$(notdir $(HANDOFF_SDC_shift))),--sdc-shift $(notdir $(HANDOFF_SDC_shift)))

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	echo "== handoff-check: pad and bonding table"; \
	$(call handoff_pads_run,$(HANDOFF_DIR)/$(HANDOFF_TOP)_pads.csv,$(HANDOFF_CHECK_DIR)/pads.json) || status=1; \
	echo "== handoff-check: abstract and layout"; \
	$(call handoff_layout_run,$(HANDOFF_DIR)/$(HANDOFF_TOP).lef,$(HANDOFF_DIR)/$(HANDOFF_TOP).gds,$(HANDOFF_DIR)/$(HANDOFF_TOP)_pads.csv,$(HANDOFF_CHECK_DIR)/layout.json) || status=1; \
	echo "== handoff-check: timing models, func"; \
	$(call handoff_models_run,func,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/liberty_func.json) || status=1; \
	echo "== handoff-check: timing models, shift"; \
	$(call handoff_models_run,shift,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/liberty_shift.json) || status=1; \
	echo "== handoff-check: netlists, parasitics and constraints"; \
	( $(call handoff_timing_run,$(HANDOFF_DIR),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/timing) ) || status=1; \
	$(handoff_sdc_step) $(handoff_bank_step) \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL, $(HANDOFF_READBACK) is left as it was"; exit 1; fi
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/handoff_readback.py --check-dir $(HANDOFF_CHECK_DIR) --views $(HANDOFF_DIR) \
	  --report $(SIGNOFF_OUT_$(HANDOFF_TOP))/report.json --commit $(SIGNOFF_COMMIT) --corners "$(HANDOFF_CHECK_CORNERS)" \
	  --out $(HANDOFF_READBACK) --top $(HANDOFF_TOP) --target $(HANDOFF_TARGET) $(handoff_readback_names) \
	  $(if $(HANDOFF_SDC_REFERENCE),--sdc-reference $(HANDOFF_SDC_REFERENCE)) \
	  $(if $(HANDOFF_LANES),--bank $(HANDOFF_CHECK_DIR)/bank/bank.json --bank-table $(HANDOFF_BANK_TABLE) \
	    --bank-notes $(HANDOFF_BANK_NOTES)) $(HANDOFF_READBACK_OPTIONS)
	@echo "handoff-check: PASS"

# Each read-back fails on a view with a planted fault. The planted core
# clock must be short enough to break setup, or differ enough from sign-off's
HANDOFF_PLANTED := $(HANDOFF_CHECK_DIR)/planted
HANDOFF_BROKEN_PERIOD ?= 8.0
handoff_func_sdc = $(notdir $(HANDOFF_SDC_func))

handoff-check-fails:
	@rm -rf $(HANDOFF_PLANTED) && mkdir -p $(HANDOFF_PLANTED)/views
	@for file in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_PLANTED)/views/$$file; done
	$(HANDOFF_KLAYOUT_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py gds --lef $(HANDOFF_DIR)/$(HANDOFF_TOP).lef --pin adc0_clk \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(HANDOFF_PLANTED)/moved_pad.gds
	$(call must_fail,handoff-check-fails layout,$(call handoff_layout_run,$(HANDOFF_DIR)/$(HANDOFF_TOP).lef,$(HANDOFF_PLANTED)/moved_pad.gds,$(HANDOFF_DIR)/$(HANDOFF_TOP)_pads.csv,$(HANDOFF_PLANTED)/layout.json),$(HANDOFF_PLANTED)/layout.log,LEF pin adc0_clk at .* matches 0 bond pads)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py liberty --pin ro_valid --add 6.0 \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_slow.lib $(HANDOFF_PLANTED)/$(HANDOFF_TOP)_slow.lib
	@mkdir -p $(HANDOFF_PLANTED)/slow_model && cp $(HANDOFF_PLANTED)/$(HANDOFF_TOP)_slow.lib $(HANDOFF_PLANTED)/slow_model/ && \
	  for file in $(HANDOFF_TOP)_typ.lib $(HANDOFF_TOP)_fast.lib $(handoff_func_sdc); do \
	    ln -sf $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_PLANTED)/slow_model/$$file; done
	$(call must_fail,handoff-check-fails model,$(call handoff_models_run,func,$(HANDOFF_PLANTED)/slow_model,$(HANDOFF_PLANTED)/liberty.json),$(HANDOFF_PLANTED)/liberty.log,FAIL readout data clock-to-out max is 1[2-9]\.[0-9]* ns at slow)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py table --swap spi_miso ro_ready \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_pads.csv $(HANDOFF_PLANTED)/swapped_pads.csv
	$(call must_fail,handoff-check-fails edge groups,$(call handoff_pads_run,$(HANDOFF_PLANTED)/swapped_pads.csv,$(HANDOFF_PLANTED)/swapped.json),$(HANDOFF_PLANTED)/swapped.log,east edge lacks spi_miso)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py table --unbond VDD north \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_pads.csv $(HANDOFF_PLANTED)/unbonded_pads.csv
	$(call must_fail,handoff-check-fails core pair,$(call handoff_pads_run,$(HANDOFF_PLANTED)/unbonded_pads.csv,$(HANDOFF_PLANTED)/unbonded.json),$(HANDOFF_PLANTED)/unbonded.log,north edge has no core pair)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py sdc --clock core_clk --period $(HANDOFF_BROKEN_PERIOD) \
	  $(HANDOFF_DIR)/$(handoff_func_sdc) $(HANDOFF_PLANTED)/$(handoff_func_sdc)
	@ln -sf $(abspath $(HANDOFF_PLANTED))/$(handoff_func_sdc) $(HANDOFF_PLANTED)/views/$(handoff_func_sdc)
	$(call must_fail,handoff-check-fails timing,$(call handoff_timing_run,$(HANDOFF_PLANTED)/views,func,slow,$(HANDOFF_PLANTED)/timing),$(HANDOFF_PLANTED)/timing.log,FAIL func slow setup)
	$(call must_fail,handoff-check-fails clock period,$(call handoff_models_run,func,$(HANDOFF_PLANTED)/views,$(HANDOFF_PLANTED)/period.json),$(HANDOFF_PLANTED)/period.log,clock on core_clk the periods \[$(HANDOFF_BROKEN_PERIOD)\])
ifneq ($(HANDOFF_PADS_REFERENCE),)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py table --swap "adc0_d[0]" "adc0_d[1]" \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_pads.csv $(HANDOFF_PLANTED)/reordered_pads.csv
	$(call must_fail,handoff-check-fails leads,$(call handoff_pads_run,$(HANDOFF_PLANTED)/reordered_pads.csv,$(HANDOFF_PLANTED)/reordered.json),$(HANDOFF_PLANTED)/reordered.log,lead 15 signal adc0_d\[0\] is now adc0_d\[1\])
endif
ifneq ($(HANDOFF_PADS_CELL_CHANGES),)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py table --cell trig_out sg13g2_IOPadOut30mA \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_pads.csv $(HANDOFF_PLANTED)/changed_cell_pads.csv
	@$(call handoff_pads_run,$(HANDOFF_PLANTED)/changed_cell_pads.csv,$(HANDOFF_PLANTED)/changed_cell.json) \
	  > $(HANDOFF_PLANTED)/changed_cell.log 2>&1 || { cat $(HANDOFF_PLANTED)/changed_cell.log; \
	  echo "handoff-check-fails changed pad cell: the table with a changed pad cell failed"; exit 1; }
	@grep "trig_out: pad cell sg13g2_IOPadOut16mA is now sg13g2_IOPadOut30mA" $(HANDOFF_PLANTED)/changed_cell.log || \
	  { cat $(HANDOFF_PLANTED)/changed_cell.log; echo "handoff-check-fails changed pad cell: the change is not named"; exit 1; }
	@echo "handoff-check-fails changed pad cell: the check named the changed pad cell, as it must"
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py table --cell adc0_clk sg13g2_IOPadOut16mA \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_pads.csv $(HANDOFF_PLANTED)/input_cell_pads.csv
	$(call must_fail,handoff-check-fails input pad cell,$(call handoff_pads_run,$(HANDOFF_PLANTED)/input_cell_pads.csv,$(HANDOFF_PLANTED)/input_cell.json),$(HANDOFF_PLANTED)/input_cell.log,adc0_clk on lead 8 is a sg13g2_IOPadOut16mA)
endif
ifneq ($(HANDOFF_SDC_REFERENCE),)
	$(call must_fail,handoff-check-fails constraints,$(call handoff_sdc_run,$(HANDOFF_PLANTED)/views,$(HANDOFF_SDC_REFERENCE),$(HANDOFF_PLANTED)/sdc),$(HANDOFF_PLANTED)/sdc.log,FAIL .*$(handoff_func_sdc) differs)
endif
ifneq ($(HANDOFF_LANES),)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py report --input $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def \
	  $(SIGNOFF_OUT_$(HANDOFF_TOP))/report.json $(HANDOFF_PLANTED)/report.json
	$(call must_fail,handoff-check-fails layout read by sign-off,$(call handoff_signoff_read,$(HANDOFF_PLANTED)/report.json,$(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def),$(HANDOFF_PLANTED)/report.log,FAIL .* gives no input .*$(HANDOFF_STAGE).def)
	$(HANDOFF_PYTHON) $(FLOW_DIR)/iwana_dpp/break_handoff.py bank --lane 1 --bank 2 --add 0.2 \
	  $(HANDOFF_DIR)/$(HANDOFF_BANK_TABLE) $(HANDOFF_PLANTED)/$(HANDOFF_BANK_TABLE)
	$(call must_fail,handoff-check-fails bank table,$(call handoff_bank_compare,$(HANDOFF_DIR)/$(HANDOFF_BANK_TABLE),$(HANDOFF_PLANTED)/$(HANDOFF_BANK_TABLE),$(HANDOFF_PLANTED)/bank.json),$(HANDOFF_PLANTED)/bank.log,lane 1 bank 2 .* differs)
endif
	@echo "handoff-check-fails: every read-back failed its planted fault"

.PHONY: handoff-check handoff-check-fails
