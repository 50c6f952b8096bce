# Iwana-DPP

# Lanes as the RTL sets them, since sign-off compares the netlist with the RTL as written
ifndef LANES
LANES := $(shell sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/iwana_dpp.sv)
endif

include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_DIR := build/synth
LEVELS := dpp_shaper iwana_dpp

# Inputs of the later checks; flow/flow.mk points them at the placed layout once it exists
EARLY_DB_dpp_shaper ?= $(SYNTH_DIR)/dpp_shaper.v
EARLY_DB_iwana_dpp ?= $(SYNTH_DIR)/iwana_dpp.v
EQUIV_NETLIST_dpp_shaper ?= $(SYNTH_DIR)/dpp_shaper.v
EQUIV_NETLIST_iwana_dpp ?= $(SYNTH_DIR)/iwana_dpp.v

# The two-lane derivative, whose files are under dpp2/
-include dpp2/dpp2.mk

.PHONY: figures all synth synth-top synth-shaper lanes lint lock bench coverage mutants early equiv equiv-placed ci ci-main ci-dpp2 ci-grade signoff flow-missing versions clean FORCE \
  signoff-shaper signoff-shaper-133 signoff-chip signoff-eco1 signoff-dpp2 signoff-dpp2-133
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: synth

# Rewrite a stamp only when the content of its inputs changes
# Make then redoes a stage after an edit, but not after a checkout or a touch that leaves the text alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
synth: synth-shaper synth-top
synth-shaper: $(SYNTH_DIR)/dpp_shaper.v
synth-top: $(SYNTH_DIR)/iwana_dpp.v

$(SYNTH_DIR)/dpp_shaper.inputs: $(RTL) constraints/dpp_shaper.sdc $(SYNTH_INPUTS) FORCE
	$(call content_stamp,level=dpp_shaper)

$(SYNTH_DIR)/iwana_dpp.inputs: $(RTL) constraints/iwana_dpp_func.sdc $(SYNTH_INPUTS) FORCE
	$(call content_stamp,level=iwana_dpp lanes=$(LANES))

# A netlist that comes out the same keeps its date, so that the layout after it is not redone
$(SYNTH_DIR)/%.v: $(SYNTH_DIR)/%.inputs
	@echo "synth: $* (log in $(SYNTH_DIR)/$*.log)"
	@if [ -f $@ ]; then cp -p $@ $@.last; fi
	@$(call synth_run,$*,$(SYNTH_DIR),$(LANES)) > $(SYNTH_DIR)/$*.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/$*.log; exit 1; }
	@grep -E '^synth:|FLOW-040' $(SYNTH_DIR)/$*.log
	@test -s $@
	@if [ -f $@.last ] && cmp -s $@ $@.last; then \
	  touch -r $@.last $@ $<; echo "synth: $* netlist unchanged"; \
	fi; \
	rm -f $@.last

# Cell counts of the chip for each number of lanes
LANE_CHOICES := 1 2 3

lanes: $(SYNTH_DIR)/dpp_shaper.v
	@for lanes in $(LANE_CHOICES); do \
	  mkdir -p $(SYNTH_DIR)/lanes/$$lanes; \
	  echo "lanes: LANES = $$lanes"; \
	  $(call synth_run,iwana_dpp,$(SYNTH_DIR)/lanes/$$lanes,$$lanes) > $(SYNTH_DIR)/lanes/$$lanes/iwana_dpp.log 2>&1 || \
	    { tail -n 30 $(SYNTH_DIR)/lanes/$$lanes/iwana_dpp.log; exit 1; }; \
	done
	@awk '$$1 == "cells" { cells = $$2 } $$1 == "logic_cells" { logic = $$2 } END { print "lanes: dpp_shaper has", cells, "cells,", logic, "logic" }' $(SYNTH_DIR)/dpp_shaper.counts
	@for lanes in $(LANE_CHOICES); do \
	  awk -v lanes=$$lanes -v file=$(SYNTH_DIR)/dpp_shaper.counts \
	    'BEGIN { while ((getline line < file) > 0) { split(line, word, " "); shaper[word[1]] = word[2] } } \
	     { top[$$1] = $$2 } \
	     END { printf "lanes: LANES = %d, iwana_dpp %d cells (%d logic), total %d cells (%d logic), slack %s ns\n", \
	       lanes, top["cells"], top["logic_cells"], top["cells"] + lanes * shaper["cells"], \
	       top["logic_cells"] + lanes * shaper["logic_cells"], top["worst_slack_ns"] }' \
	    $(SYNTH_DIR)/lanes/$$lanes/iwana_dpp.counts; \
	done

# Lint
$(SYNTH_DIR)/lint/cells.v: $(LINT_INPUTS)
	@mkdir -p $(@D)
	@$(call lint_models_run,$@) > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }

lint: $(SYNTH_DIR)/lint/cells.v
	@status=0; \
	for level in $(LEVELS); do \
	  echo "lint: $$level"; \
	  $(call lint_run,$$level,$<,$(RTL)) || { echo "lint: $$level FAILED"; status=1; }; \
	done; \
	exit $$status

# Sign-off checks on the sources
lock:
	$(SIGNOFF) lock

bench:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only design,bench --out $(SYNTH_DIR)/bench-$$level -j $(THREADS) || status=1; \
	done; \
	exit $$status

# Mutants of each level's RTL, which its testbench must catch
mutants:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants --out $(SYNTH_DIR)/mutants-$$level -j $(THREADS) || status=1; \
	done; \
	exit $$status

# Coverage of the RTL by the testbench, on each level, from RTL freeze on
coverage:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage --out $(SYNTH_DIR)/coverage-$$level -j $(THREADS) || status=1; \
	done; \
	exit $$status

# Constraints and taps of each level, on its placed layout or else its netlist
early: $(addprefix early-,$(LEVELS))

early-%: $$(EARLY_DB_$$*) FORCE
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_DB_$*) --out $(SYNTH_DIR)/early-$* -j $(THREADS)

# Equivalence of each level's latest netlist with the RTL
equiv: $(addprefix equiv-,$(LEVELS))

equiv-%: $(SYNTH_DIR)/equiv-%.pass
	@true

$(SYNTH_DIR)/equiv-%.inputs: $(RTL) $$(EQUIV_NETLIST_$$*) $(EQUIV_INPUTS) FORCE
	$(call content_stamp,level=$* lanes=$(LANES))

$(SYNTH_DIR)/equiv-%.pass: $(SYNTH_DIR)/equiv-%.inputs
	@rm -f $@
	@$(call equiv_run,$*,$(EQUIV_NETLIST_$*),$(SYNTH_DIR)/$*.stages,$(SYNTH_DIR)/equiv-$*)
	@touch $@

# Equivalence of each level's placed netlist with the RTL, once the layout is placed
PLACED_STAGE ?= 4_place

.PRECIOUS: $(SYNTH_DIR)/placed/%.v
$(SYNTH_DIR)/placed/%.v: build/flow/%/$(PLACED_STAGE).odb scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	@FLOW_LEVEL=$* PLACED_STAGE=$(PLACED_STAGE) PLACED_NETLIST=$(abspath $@) \
	  $(ROUTER) -exit -no_init scripts/placed_netlist.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	@test -s $@

equiv-placed: $(addprefix equiv-placed-,$(LEVELS))

equiv-placed-%: $(SYNTH_DIR)/placed/%.v $(SYNTH_DIR)/%.v FORCE
	@$(call equiv_run,$*,$(SYNTH_DIR)/placed/$*.v,$(SYNTH_DIR)/$*.stages,$(SYNTH_DIR)/equiv-placed-$*)

# Continuous integration
# Every step runs, and each one that fails or is missing counts as a failure. Revision 1.1's
# steps run the patched testbench on a patched copy of the sources, and its new runs on
# release 2.2's patch, where they must fail, and place its layout with the floorplan check and
# the placed netlist's equivalence.
CI_STEPS := lock lint synth early equiv bench coverage mutants $(if $(wildcard flow/flow.mk),$(FLOW_CI_STEPS) equiv-placed,flow-missing) \
  eco-bench eco-mend-fails flow-iwana_dpp_1_1-place flow-iwana_dpp_1_1-check eco-equiv-placed \
  check-topmetal2-deck check-topmetal2-deck-fails

# Run a list of steps, each even after a failure, and count them: steps, summary file
define ci_steps
	passed=0; failed=0; failures=""; \
	for step in $(1); do \
	  echo "ci: $$step"; started=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - started )) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED in $$(( $$(date +%s) - started )) s"; \
	  fi; \
	done; \
	echo "$$passed $$failed$$failures" > $(2)
endef

# Three lanes side by side: 1.0's and 1.1's steps, the derivative's and the speed grade's, each
# on its share of the threads and with a log of its own that is printed after them. What the
# levels have in common is built first, once: the lint models for all three, and then the
# released shaper's layout and views and revision 1.1's sources, which 1.0 and the derivative
# both read, while the speed grade's lane is already running.
CI_DPP2_LOG := $(SYNTH_DIR)/ci-dpp2.log
CI_GRADE_LOG := $(SYNTH_DIR)/ci-133.log
CI_SHARED := $(SYNTH_DIR)/lint/cells.v
CI_SHARED_LEVELS := $(if $(wildcard flow/flow.mk),flow-dpp_shaper-views) eco-src
ci:
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_DIR)/ci.summary $(SYNTH_DIR)/ci-main.counts $(SYNTH_DIR)/ci-dpp2.counts $(SYNTH_DIR)/ci-133.counts
	@$(MAKE) --no-print-directory $(CI_SHARED) || true
	@grade_threads=$$(( ($(THREADS) * 2 + 4) / 5 )); dpp2_threads=$$(( ($(THREADS) + 2) / 3 )); \
	main_threads=$$(( $(THREADS) - grade_threads - dpp2_threads )); \
	[ $$main_threads -ge 1 ] || main_threads=1; [ $$dpp2_threads -ge 1 ] || dpp2_threads=1; \
	echo "ci: threads: $$main_threads for 1.0 and 1.1, $$dpp2_threads for the derivative, $$grade_threads for the speed grade"; \
	( $(MAKE) --no-print-directory ci-grade THREADS=$$grade_threads > $(CI_GRADE_LOG) 2>&1 ) & grade=$$!; \
	echo "ci: shared steps: $(CI_SHARED_LEVELS)"; \
	$(MAKE) --no-print-directory $(CI_SHARED_LEVELS) THREADS=$$(( main_threads + dpp2_threads )) || true; \
	( $(MAKE) --no-print-directory ci-dpp2 THREADS=$$dpp2_threads > $(CI_DPP2_LOG) 2>&1 ) & dpp2=$$!; \
	$(MAKE) --no-print-directory ci-main THREADS=$$main_threads; \
	wait $$dpp2; wait $$grade; \
	echo "ci: the derivative's steps, from $(CI_DPP2_LOG)"; cat $(CI_DPP2_LOG); \
	echo "ci: the speed grade's steps, from $(CI_GRADE_LOG)"; cat $(CI_GRADE_LOG); \
	passed=0; failed=0; failures=""; \
	for lane in main dpp2 133; do \
	  test -s $(SYNTH_DIR)/ci-$$lane.counts || echo "0 1 ci-$$lane" > $(SYNTH_DIR)/ci-$$lane.counts; \
	  read lane_passed lane_failed lane_failures < $(SYNTH_DIR)/ci-$$lane.counts; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); failures="$$failures $$lane_failures"; \
	done; \
	echo "$$passed passed, $$failed failed" > $(SYNTH_DIR)/ci.summary; \
	if [ $$failed -gt 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-main:
	@$(call ci_steps,$(CI_STEPS),$(SYNTH_DIR)/ci-main.counts)

ci-dpp2:
	@$(call ci_steps,$(DPP2_CI_STEPS),$(SYNTH_DIR)/ci-dpp2.counts)

ci-grade:
	@$(call ci_steps,$(DPP2_133_CI_STEPS),$(SYNTH_DIR)/ci-133.counts)

flow-missing:
	@echo "flow: flow/flow.mk is missing, so the placement flow and its checks did not run"
	@false

# Full sign-off of every level, outside CI: the layouts to GDS, revision 1.1's among them,
# the sign-off command on both shapers, then on the 1.0 chip, revision 1.1, the two-lane derivative
# and its speed grade side by side, and then the project's own checks on each chip layout. RELEASE=1 holds every level
# to the release bars, with nothing open; RECORD=1 writes the runs' figures into runs/signoff.csv.
# A release run compares its figures with that file, so it records nothing itself.
ifeq ($(filter 1,$(RELEASE))$(filter 1,$(RECORD)),11)
$(error RELEASE=1 compares the figures with runs/signoff.csv: record them in a run of its own)
endif
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

signoff: synth flow eco dpp2-synth flow-$(DPP2)-final $(DPP2_FLOW)/final.gds \
    flow-dpp_shaper_133 flow-dpp_shaper_133-views flow-iwana_dpp2_133-final build/flow/iwana_dpp2_133/final.gds
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-shaper signoff-shaper-133 || status=1; \
	$(MAKE) --no-print-directory -k -j 5 signoff-chip signoff-eco1 signoff-dpp2 signoff-dpp2-133 eco-mutants || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory dpp2-checks || status=1; \
	$(MAKE) --no-print-directory dpp2_133-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step above failed"; fi; \
	exit $$status

# The shapers side by side, and then the chip levels, each on its own threads
signoff-shaper:
	$(SIGNOFF) run signoff/dpp_shaper.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-shaper-133:
	$(SIGNOFF) run signoff/dpp_shaper_133.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-chip:
	$(SIGNOFF) run signoff/iwana_dpp.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-eco1:
	$(SIGNOFF) run signoff/iwana_dpp_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-dpp2:
	$(SIGNOFF) run signoff/$(DPP2).toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-dpp2-133:
	$(SIGNOFF) run signoff/iwana_dpp2_133.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Pictures of the routed levels for the documents, drawn from the final DEF
figures: doc/figures/iwana_dpp.png doc/figures/dpp_shaper.png doc/figures/iwana_dpp_floorplan.png doc/figures/iwana_dpp_ring.png

doc/figures/%.png: build/flow/%/9_final.def flow/common/picture.tcl
	@mkdir -p doc/figures
	FLOW_LEVEL=$* FLOW_STAGE=9_final FLOW_IMAGE=readme FLOW_IMAGE_PIXELS=600 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit -no_init -no_splash flow/common/picture.tcl > build/flow/$*/picture_readme.log 2>&1 || \
	  { tail -20 build/flow/$*/picture_readme.log; exit 1; }
	cp build/flow/$*/readme.png $@

# The chip's floorplan by unit. The script must first stop on a unit whose
# prefix matches no cell, as it would after a rename.
doc/figures/iwana_dpp_floorplan.png: FIGURE_LOGS ?= build/figures
doc/figures/iwana_dpp_floorplan.png: build/flow/iwana_dpp/9_final.def build/flow/dpp_shaper/9_final.def \
    flow/common/unit_picture.py flow/iwana_dpp/gds_settings.py
	@mkdir -p doc/figures $(FIGURE_LOGS)
	@if PICTURE_PREFIX="SPI target=u_spi_renamed" PICTURE_IMAGE=$(FIGURE_LOGS)/renamed_unit.png \
	  $(KLAYOUT) -zz -r flow/common/unit_picture.py > $(FIGURE_LOGS)/renamed_unit.log 2>&1; then \
	  echo "picture: a prefix that matches no cell was let through"; exit 1; \
	elif grep "FAIL no cell matches the prefix u_spi_renamed" $(FIGURE_LOGS)/renamed_unit.log; then \
	  echo "picture: the renamed unit stopped the picture, as it must"; \
	else tail -20 $(FIGURE_LOGS)/renamed_unit.log; exit 1; fi
	PICTURE_IMAGE=$(abspath $@) $(KLAYOUT) -zz -r flow/common/unit_picture.py > $(FIGURE_LOGS)/floorplan.log 2>&1 || \
	  { tail -20 $(FIGURE_LOGS)/floorplan.log; exit 1; }
	@grep "^picture: wrote" $(FIGURE_LOGS)/floorplan.log

# The supply ring's south side beside the die's middle, from the GDS: its
# two TopMetal2 lines and the TopMetal1 straps across them
doc/figures/iwana_dpp_ring.png: build/flow/iwana_dpp/final.gds flow/common/ring_picture.py
	@mkdir -p doc/figures
	PICTURE_GDS=$< PICTURE_TOP=iwana_dpp PICTURE_BOX="1380 395 1440 435" PICTURE_IMAGE=$@ \
	  $(or $(PYTHON_EXE),python3) flow/common/ring_picture.py

versions:
	@$(tool_versions)

clean:
	rm -rf build/synth build/signoff

FORCE:
