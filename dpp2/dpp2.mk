# Iwana-DPP2, the two-lane derivative, and its speed grade at 133.3 MHz

# The speed grade runs the derivative's targets with DPP2_GRADE=133: make dpp2_133-bench runs
# make dpp2-bench DPP2_GRADE=133
DPP2_GRADE ?=
ifeq ($(DPP2_GRADE),133)
DPP2 := iwana_dpp2_133
DPP2_BUILD := build/dpp2_133
DPP2_SHAPER := dpp_shaper_133
DPP2_CASES := dpp2_133/tests/cases
DPP2_FUNC_SDC := constraints/iwana_dpp2_133_func.sdc
DPP2_PLUSARGS := +period_ns=7.5 +trig_pulse_cycles=37 +cases=$(DPP2_CASES)/
else
DPP2 := iwana_dpp2
DPP2_BUILD := build/dpp2
DPP2_SHAPER := dpp_shaper
DPP2_CASES := dpp2/tests/cases
DPP2_FUNC_SDC := constraints/iwana_dpp_func.sdc
DPP2_PLUSARGS :=
endif
DPP2_SYNTH := $(DPP2_BUILD)/synth
DPP2_LANES := 2
DPP2_JSON := designs/$(DPP2).json
dpp2_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
DPP2_RTL := $(call dpp2_rtl,$(DPP2))

dpp2_133-%:
	@$(MAKE) --no-print-directory DPP2_GRADE=133 dpp2-$*

.PHONY: dpp2 dpp2-synth dpp2-lint dpp2-sources dpp2-sources-fails dpp2-bench dpp2-coverage dpp2-mutants \
  dpp2-early dpp2-equiv dpp2-signoff

# Synthesis of each grade's chip, on the same script as 1.0: level, folder, RTL, SDC, and the SDC that
# the synthesis script takes in place of its base design's
define dpp2_synth
$(2)/$(1).inputs: $(3) $(4) $(SYNTH_INPUTS) FORCE
	$$(call content_stamp,level=$(1) lanes=$(DPP2_LANES))

$(2)/$(1).v: $(2)/$(1).inputs
	@echo "synth: $(1) (log in $(2)/$(1).log)"
	@if [ -f $$@ ]; then cp -p $$@ $$@.last; fi
	@$$(call synth_run,$(1),$(2),$(if $(3),$(DPP2_LANES),1),$(filter-out designs/%,$(3)),$(5)) > $(2)/$(1).log 2>&1 || \
	  { tail -n 30 $(2)/$(1).log; exit 1; }
	@grep -E '^synth:' $(2)/$(1).log
	@test -s $$@
	@if [ -f $$@.last ] && cmp -s $$@ $$@.last; then \
	  touch -r $$@.last $$@ $$<; echo "synth: $(1) netlist unchanged"; \
	fi; \
	rm -f $$@.last
endef
$(eval $(call dpp2_synth,iwana_dpp2,build/dpp2/synth,$(call dpp2_rtl,iwana_dpp2) designs/iwana_dpp2.json,constraints/iwana_dpp_func.sdc,))
$(eval $(call dpp2_synth,iwana_dpp2_133,build/dpp2_133/synth,$(call dpp2_rtl,iwana_dpp2_133) designs/iwana_dpp2_133.json,constraints/iwana_dpp2_133_func.sdc,constraints/iwana_dpp2_133_func.sdc))
$(eval $(call dpp2_synth,dpp_shaper_133,build/dpp2_133/synth,,$(RTL) constraints/dpp_shaper_133.sdc,constraints/dpp_shaper_133.sdc))

dpp2-synth: $(DPP2_SYNTH)/$(DPP2).v

# Lint of the derivative's RTL by the same chip rules
dpp2-lint: $(SYNTH_DIR)/lint/cells.v
	@echo "lint: $(DPP2)"
	@$(call lint_run,$(DPP2_TOP),$<,$(DPP2_RTL))

# The derivative's own RTL files against revision 1.1's patched ones: they may differ only in the
# module's name, its LANES default, the ID and the first comment line. The speed grade's RTL,
# constraints and design files against release 2.0's: they may differ only by the grade's table of
# changes, each with its reason. Each comparison must fail on a copy with one more changed line.
DPP2_SOURCES_CHECK := dpp2/check_sources.py
ifeq ($(DPP2_GRADE),133)
DPP2_SOURCES_TABLE := 133
DPP2_SOURCES_BASE := .
DPP2_SOURCES_OURS := .
DPP2_SOURCES_NEEDS :=
DPP2_SOURCES_COPY := --parents dpp2_133/rtl/*.sv constraints/*133* designs/*133*
DPP2_SOURCES_PLANTED := constraints/iwana_dpp2_133_func.sdc
DPP2_SOURCES_PLANT := s/^set_clock_uncertainty -setup 0.60 \[get_clocks ro_clk\]$$/set_clock_uncertainty -setup 0.50 [get_clocks ro_clk]/
else
DPP2_SOURCES_TABLE := 2.0
DPP2_SOURCES_BASE := $(ECO_SRC)/rtl
DPP2_SOURCES_OURS := dpp2/rtl
DPP2_SOURCES_NEEDS := eco-src
DPP2_SOURCES_COPY := dpp2/rtl/*.sv
DPP2_SOURCES_PLANTED := reg_file.sv
DPP2_SOURCES_PLANT := s/localparam int COUNTERS = 5;/localparam int COUNTERS = 6;/
endif

# The testbench against release 2.0's, taken from the repository's history
DPP2_TB_RELEASE := 7b70503
DPP2_TB_BASE := $(DPP2_BUILD)/sources-tb/release
DPP2_TB_PLANT := s/^  int  pulses_matched = 0;$$/  int  pulses_matched = 1;/

.PHONY: dpp2-sources-tb dpp2-sources-tb-fails
$(DPP2_TB_BASE)/dpp2/tb/iwana_dpp2_tb.sv: FORCE
	@mkdir -p $(@D)
	@git show $(DPP2_TB_RELEASE):dpp2/tb/iwana_dpp2_tb.sv > $@.new || \
	  { echo "dpp2-sources-tb: release $(DPP2_TB_RELEASE)'s testbench is not in this repository's history"; exit 1; }
	@mv $@.new $@

dpp2-sources-tb: $(DPP2_TB_BASE)/dpp2/tb/iwana_dpp2_tb.sv
	@python3 $(DPP2_SOURCES_CHECK) --table tb $(DPP2_TB_BASE) .

dpp2-sources-tb-fails: $(DPP2_TB_BASE)/dpp2/tb/iwana_dpp2_tb.sv
	@rm -rf $(DPP2_BUILD)/sources-tb/planted && mkdir -p $(DPP2_BUILD)/sources-tb/planted/dpp2/tb
	@sed '$(DPP2_TB_PLANT)' dpp2/tb/iwana_dpp2_tb.sv > $(DPP2_BUILD)/sources-tb/planted/dpp2/tb/iwana_dpp2_tb.sv
	@! cmp -s dpp2/tb/iwana_dpp2_tb.sv $(DPP2_BUILD)/sources-tb/planted/dpp2/tb/iwana_dpp2_tb.sv
	@if python3 $(DPP2_SOURCES_CHECK) --table tb $(DPP2_TB_BASE) $(DPP2_BUILD)/sources-tb/planted > $(DPP2_BUILD)/sources-tb/planted.log 2>&1; then \
	  cat $(DPP2_BUILD)/sources-tb/planted.log; echo "dpp2-sources-tb-fails: a changed line was let through"; exit 1; fi
	@grep "FAIL" $(DPP2_BUILD)/sources-tb/planted.log | head -3
	@echo "dpp2-sources-tb-fails: the comparison failed on a changed testbench line, as it must"

dpp2-sources: $(DPP2_SOURCES_NEEDS) dpp2-sources-tb
	@python3 $(DPP2_SOURCES_CHECK) --table $(DPP2_SOURCES_TABLE) $(DPP2_SOURCES_BASE) $(DPP2_SOURCES_OURS)

dpp2-sources-fails: $(DPP2_SOURCES_NEEDS) dpp2-sources-tb-fails
	@rm -rf $(DPP2_BUILD)/sources-fails && mkdir -p $(DPP2_BUILD)/sources-fails
	@cp $(DPP2_SOURCES_COPY) $(DPP2_BUILD)/sources-fails/
	@sed -i '$(DPP2_SOURCES_PLANT)' $(DPP2_BUILD)/sources-fails/$(DPP2_SOURCES_PLANTED)
	@if python3 $(DPP2_SOURCES_CHECK) --table $(DPP2_SOURCES_TABLE) $(DPP2_SOURCES_BASE) $(DPP2_BUILD)/sources-fails > $(DPP2_BUILD)/sources-fails.log 2>&1; then \
	  cat $(DPP2_BUILD)/sources-fails.log; echo "dpp2-sources-fails: a changed line was let through"; exit 1; fi
	@grep "FAIL" $(DPP2_BUILD)/sources-fails.log | head -3
	@echo "dpp2-sources-fails: the comparison failed on a changed line, as it must"

# Sign-off checks of the derivative, each in its own folder
dpp2-bench:
	$(SIGNOFF) run signoff/$(DPP2).toml --only design,bench --out $(DPP2_BUILD)/bench -j $(THREADS)

dpp2-coverage:
	$(SIGNOFF) run signoff/$(DPP2).toml --only coverage --out $(DPP2_BUILD)/coverage -j $(THREADS)

dpp2-mutants:
	$(SIGNOFF) run signoff/$(DPP2).toml --only mutants --out $(DPP2_BUILD)/mutants -j $(THREADS)

# The constraints and taps on the placed layout, as a DEF, which the sign-off command reads
DPP2_EARLY_DB ?= build/flow/$(DPP2)/4_place.def
dpp2-early: $(DPP2_EARLY_DB)
	$(SIGNOFF) run signoff/$(DPP2).toml --early $(DPP2_EARLY_DB) --out $(DPP2_BUILD)/early -j $(THREADS)

dpp2-equiv: $(DPP2_SYNTH)/$(DPP2).v
	@$(call equiv_run,$(DPP2),$(DPP2_SYNTH)/$(DPP2).v,$(DPP2_SYNTH)/$(DPP2).stages,$(DPP2_BUILD)/equiv,$(DPP2_LANES),$(DPP2_RTL))

# Equivalence of the placed chip and of the grade's placed shaper with the RTL. The placed
# netlists are written by the same rule as 1.0's, into build/synth/placed/.
DPP2_SHAPER_SYNTH := $(if $(filter 133,$(DPP2_GRADE)),$(DPP2_SYNTH),$(SYNTH_DIR))
DPP2_PLACED_NETLIST ?= $(SYNTH_DIR)/placed/$(DPP2).v
DPP2_SHAPER_PLACED_NETLIST ?= $(SYNTH_DIR)/placed/$(DPP2_SHAPER).v
dpp2_equiv_placed = $(call equiv_run,$(DPP2),$(1),$(DPP2_SYNTH)/$(DPP2).stages,$(2),$(DPP2_LANES),$(DPP2_RTL))
dpp2_shaper_equiv_placed = $(call equiv_run,$(DPP2_SHAPER),$(1),$(DPP2_SHAPER_SYNTH)/$(DPP2_SHAPER).stages,$(2))

dpp2-equiv-placed: $(DPP2_PLACED_NETLIST) $(DPP2_SYNTH)/$(DPP2).v FORCE
	@$(call dpp2_equiv_placed,$(DPP2_PLACED_NETLIST),$(DPP2_BUILD)/equiv-placed)

dpp2-shaper-equiv-placed: $(DPP2_SHAPER_PLACED_NETLIST) $(DPP2_SHAPER_SYNTH)/$(DPP2_SHAPER).v FORCE
	@$(call dpp2_shaper_equiv_placed,$(DPP2_SHAPER_PLACED_NETLIST),$(DPP2_BUILD)/shaper-equiv-placed)

# Each proof must fail on its placed netlist with the clear of one output register tied off:
# trig_out's in the chip and res_valid's in the shaper. The check must end with the netlists
# found different. The fault keeps every register, since a register bypassed by a buffer leaves
# the chip's proof without an answer.
DPP2_EQUIV_BREAK ?= --tie 'u_hits.trig_out$$_DFF_PN0_' RESET_B 1
DPP2_SHAPER_EQUIV_BREAK ?= --tie 'res_valid_q$$_DFF_PN0_' RESET_B 1

# Target, level, placed netlist, fault, folder, and the proof on a netlist and a folder
define dpp2_equiv_fails
	@rm -rf $(5) && mkdir -p $(5)
	@python3 scripts/break_netlist.py $(3) $(5)/broken.v $(4)
	@if $(call $(6),$(5)/broken.v,$(5)/equiv) > $(5)/check.log 2>&1; then \
	  cat $(5)/check.log; echo "$(1): the netlist with the fault was proved equal to the RTL"; exit 1; fi
	@grep -F "equiv: $(2) FAILED (exit 1;" $(5)/check.log || \
	  { tail -n 20 $(5)/check.log; echo "$(1): the check failed, but did not find the netlists different"; exit 1; }
	@echo "$(1): the check failed on the netlist with the fault, as it must"
endef

dpp2-equiv-placed-fails: $(DPP2_PLACED_NETLIST) $(DPP2_SYNTH)/$(DPP2).v FORCE
	$(call dpp2_equiv_fails,$@,$(DPP2),$(DPP2_PLACED_NETLIST),$(DPP2_EQUIV_BREAK),$(DPP2_BUILD)/equiv-placed-fails,dpp2_equiv_placed)

dpp2-shaper-equiv-placed-fails: $(DPP2_SHAPER_PLACED_NETLIST) $(DPP2_SHAPER_SYNTH)/$(DPP2_SHAPER).v FORCE
	$(call dpp2_equiv_fails,$@,$(DPP2_SHAPER),$(DPP2_SHAPER_PLACED_NETLIST),$(DPP2_SHAPER_EQUIV_BREAK),$(DPP2_BUILD)/shaper-equiv-placed-fails,dpp2_shaper_equiv_placed)

.PHONY: dpp2-equiv-placed dpp2-shaper-equiv-placed dpp2-equiv-placed-fails dpp2-shaper-equiv-placed-fails

-include dpp2/bench.mk

# The derivative's floorplan check must fail once a transport register
# leaves its region and the trig_out register leaves its pad
DPP2_FLOW := build/flow/$(DPP2)
dpp2-check-registers-fails: $(DPP2_FLOW)/4_place.odb scripts/check_floorplan.tcl scripts/move_registers.tcl
	FLOW_LEVEL=$(DPP2) $(VIEWER) -exit -no_init -no_splash scripts/move_registers.tcl \
	  > $(DPP2_FLOW)/moved_registers.log 2>&1 || { tail -20 $(DPP2_FLOW)/moved_registers.log; exit 1; }
	@grep "^moved" $(DPP2_FLOW)/moved_registers.log
	@if FLOW_LEVEL=$(DPP2) FLOW_CHECK_DEF=$(DPP2_FLOW)/moved_registers.def \
	  $(VIEWER) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(DPP2_FLOW)/moved_registers.check 2>&1; \
	  then echo "check_floorplan passed moved registers"; exit 1; fi
	@grep -A1 "check transport_region: FAIL" $(DPP2_FLOW)/moved_registers.check && \
	  grep -A1 "check trig_out_register: FAIL" $(DPP2_FLOW)/moved_registers.check || \
	  { tail -20 $(DPP2_FLOW)/moved_registers.check; echo "check_floorplan did not fail on both registers"; exit 1; }
	@echo "check_floorplan failed the moved registers, as it must"

.PHONY: dpp2-check-registers-fails
-include dpp2/checks.mk

# Pictures of the derivative: the routed layout and the floorplan by unit.
# The unit picture must first stop on a unit whose prefix matches no cell.
DPP2_FIGURE_LOGS := $(DPP2_BUILD)/figures
dpp2-figures: doc/figures/$(DPP2).png doc/figures/$(DPP2)_floorplan.png

doc/figures/$(DPP2)_floorplan.png: $(DPP2_FLOW)/9_final.def build/flow/$(DPP2_SHAPER)/9_final.def \
    flow/common/unit_picture.py flow/$(DPP2)/gds_settings.py
	@mkdir -p doc/figures $(DPP2_FIGURE_LOGS)
	@if PICTURE_LEVEL=$(DPP2) PICTURE_PREFIX="lane 1 front=g_lane[1].u_renamed" PICTURE_IMAGE=$(DPP2_FIGURE_LOGS)/renamed_unit.png \
	  $(KLAYOUT) -zz -r flow/common/unit_picture.py > $(DPP2_FIGURE_LOGS)/renamed_unit.log 2>&1; then \
	  echo "picture: a prefix that matches no cell was let through"; exit 1; \
	elif grep "FAIL no cell matches the prefix g_lane\[1\].u_renamed" $(DPP2_FIGURE_LOGS)/renamed_unit.log; then \
	  echo "picture: the renamed unit stopped the picture, as it must"; \
	else tail -20 $(DPP2_FIGURE_LOGS)/renamed_unit.log; exit 1; fi
	PICTURE_LEVEL=$(DPP2) PICTURE_SHAPER_DEF=$(abspath build/flow/$(DPP2_SHAPER)/9_final.def) PICTURE_IMAGE=$(abspath $@) $(KLAYOUT) -zz -r flow/common/unit_picture.py \
	  > $(DPP2_FIGURE_LOGS)/floorplan.log 2>&1 || { tail -20 $(DPP2_FIGURE_LOGS)/floorplan.log; exit 1; }
	@grep "^picture: wrote" $(DPP2_FIGURE_LOGS)/floorplan.log

.PHONY: dpp2-figures

# Build and sign off the derivative from a clean checkout: the shaper's
# layout, views and its own sign-off run (which the check of levels reads),
# the derivative's synthesis, layout and GDS, the sign-off command, and then
# the derivative's own checks. RECORD=1 writes the figures into
# runs/signoff.csv, as for 1.0.
dpp2-signoff: synth-shaper
	@status=0; \
	$(MAKE) --no-print-directory flow-$(DPP2_SHAPER) flow-$(DPP2_SHAPER)-views || status=1; \
	$(SIGNOFF) run signoff/$(DPP2_SHAPER).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory dpp2-synth flow-$(DPP2)-final $(DPP2_FLOW)/final.gds || status=1; \
	$(SIGNOFF) run signoff/$(DPP2).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory dpp2-checks DPP2_GRADE=$(DPP2_GRADE) || status=1; \
	if [ $$status -ne 0 ]; then echo "dpp2-signoff: a step above failed"; fi; \
	exit $$status

# Steps of the derivative that CI runs after 1.0's: its sources, lint,
# synthesis, bench, the ring's own testbench, coverage and mutants, and its
# layout through placement with the floorplan check, the constraints on the
# placed layout and the placed netlist's equivalence with the RTL
DPP2_CI_STEPS := dpp2-sources dpp2-sources-fails dpp2-lint dpp2-synth dpp2-cases-check dpp2-cases-check-fails \
  dpp2-bench dpp2-bench-release dpp2-bench-release-fails dpp2-bench-fails dpp2-mend-fails dpp2-ring-drop dpp2-ring-drop-fails \
  dpp2-trigout-length-fails dpp2-lane1-fault dpp2-lane1-idle dpp2-lane1-idle-fails dpp2-coverage dpp2-mutants \
  flow-$(DPP2)-place flow-$(DPP2)-check flow-$(DPP2)-check-fails dpp2-check-registers-fails dpp2-early \
  dpp2-equiv-placed dpp2-equiv-placed-fails

# Steps of the speed grade, which CI runs beside the others: the lock of both its configurations,
# its sources, lint and synthesis, its cases, the shaper's and the chip's bench with their
# planted faults and the trigout run on 2.0's pulse length, coverage and mutants, and both levels
# through placement with their checks, the constraints on the placed layout and the placed
# netlists' equivalence with the RTL
DPP2_133_CI_STEPS := dpp2_133-lock dpp2_133-sources dpp2_133-sources-fails dpp2_133-lint dpp2_133-synth \
  dpp2_133-cases-check dpp2_133-cases-check-fails dpp2_133-shaper-bench dpp2_133-bench dpp2_133-bench-fails dpp2_133-mend-fails \
  dpp2_133-trigout-length-fails dpp2_133-lane1-fault dpp2_133-lane1-idle dpp2_133-lane1-idle-fails \
  dpp2_133-coverage dpp2_133-mutants flow-dpp_shaper_133-place flow-dpp_shaper_133-check flow-iwana_dpp2_133-place \
  flow-iwana_dpp2_133-check flow-iwana_dpp2_133-check-fails dpp2_133-check-registers-fails dpp2_133-early \
  dpp2_133-shaper-equiv-placed dpp2_133-equiv-placed

# Each configuration of a grade includes its locked limits, and the shaper's bench of that grade
.PHONY: dpp2-lock dpp2-shaper-bench
dpp2-lock:
	$(SIGNOFF) run signoff/$(DPP2_SHAPER).toml --only lock --out $(DPP2_BUILD)/lock-$(DPP2_SHAPER)
	$(SIGNOFF) run signoff/$(DPP2).toml --only lock --out $(DPP2_BUILD)/lock-$(DPP2)

dpp2-shaper-bench:
	$(SIGNOFF) run signoff/$(DPP2_SHAPER).toml --only design,bench --out $(DPP2_BUILD)/shaper-bench -j $(THREADS)

-include dpp2/handoff.mk

# Clock-tree trials, each laid out from this build's placement in a clone of
# the committed project and timed by sign-off, and the table that sets them
# side by side (runs/clock_tree_trials.rst, generated)
ifeq ($(DPP2_GRADE),133)
DPP2_TREE_TRIALS := chosen bank_leaf split2 split4
DPP2_TREE_LABELS := chosen=banks one level up|bank_leaf=banks at their leaf|split2=frame and queue gates in 2|split4=frame and queue gates in 4
DPP2_TREE_TABLE := runs/clock_tree_trials_133.rst
else
DPP2_TREE_TRIALS := chosen largest mixed large_rule largest_high
DPP2_TREE_LABELS := chosen=every size, rule|largest=16x alone|mixed=every size|large_rule=8x and 16x, rule|largest_high=16x, rule, M4-M5
DPP2_TREE_TABLE := runs/clock_tree_trials.rst
endif
DPP2_TRIALS := $(DPP2_BUILD)/trials
dpp2_tree_label = $(patsubst $(1)=%,%,$(filter $(1)=%,$(subst |, ,$(subst $(space),~,$(DPP2_TREE_LABELS)))))
space := $(subst ,, )

dpp2-tree-trial-%:
	@SIGNOFF=$(SIGNOFF) scripts/tree_trial.sh $* $(DPP2_TRIALS)/$* $(THREADS) $(DPP2_GRADE)

dpp2-tree-trials: $(addprefix dpp2-tree-trial-,$(DPP2_TREE_TRIALS))
	$(MAKE) --no-print-directory dpp2-tree-table

dpp2-tree-table:
	$(CHECKS_PYTHON) scripts/tree_table.py --run "the trials, at commits $$(for trial in $(DPP2_TREE_TRIALS); do \
	  git -C $(DPP2_TRIALS)/$$trial/repo rev-parse --short HEAD; done | sort -u | paste -sd ' ')" \
	  --level $(DPP2) --out $(DPP2_TREE_TABLE) $(foreach trial,$(DPP2_TREE_TRIALS),--trial \
	  "$(trial):$(subst ~, ,$(call dpp2_tree_label,$(trial))):$(DPP2_TRIALS)/$(trial)/build/signoff-trial:$(DPP2_TRIALS)/$(trial)/build/trees:$(DPP2_TRIALS)/$(trial)/build/flow/$(DPP2)/9_final.def:$(DPP2_TRIALS)/$(trial)/current.log")

.PHONY: dpp2-tree-trials dpp2-tree-table
-include dpp2/trees.mk
