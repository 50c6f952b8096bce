# Revision 1.1

# The 1.0 sources stay as they are. The change to the RTL, the model and the
# testbench is eco/eco1.patch, applied to a copy in build/eco1/src, and its
# netlist is laid out by the 1.0 flow as a level of its own (flow/flow.mk).
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LEVEL := iwana_dpp_1_1
ECO_LAYOUT := build/flow/$(ECO_LEVEL)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv constraints/*.sdc tb/*.sv model/*.py) \
  $(shell find tests/cases -type f 2>/dev/null))
ECO_SIGNOFF_OUT := build/signoff/iwana_dpp-eco1

.PHONY: eco eco-src eco-synth eco-equiv-synth eco-layout eco-gds eco-bench eco-signoff eco-checks eco-mutants \
  eco-mutants-fails

eco: flow-$(ECO_LEVEL)

# Patched sources: a fresh copy whenever the patch or a 1.0 source changes
$(ECO_BUILD)/src.inputs: eco/eco1.patch $(ECO_SOURCES) tools/synth.tcl tools/equiv.sh tools/equiv_job.yaml FORCE
	$(call content_stamp,eco1 sources)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tools
	@cp -r rtl constraints tb model tests $(ECO_SRC)/
	@cp tools/synth.tcl tools/equiv.sh tools/equiv_job.yaml $(ECO_SRC)/tools/
	@cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath eco/eco1.patch)
	@echo "eco: applied eco/eco1.patch to a copy of the sources in $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/applied

# Synthesize the patched RTL as for 1.0
$(ECO_SYNTH)/iwana_dpp.v: $(ECO_SRC)/applied
	@mkdir -p $(ECO_SYNTH)
	@echo "eco: synthesis of the patched RTL (log in $(ECO_SYNTH)/iwana_dpp.log)"
	@cd $(ECO_SRC) && $(call synth_run,iwana_dpp,$(abspath $(ECO_SYNTH)),$(LANES)) > $(abspath $(ECO_SYNTH))/iwana_dpp.log 2>&1 || \
	  { tail -n 30 $(ECO_SYNTH)/iwana_dpp.log; exit 1; }
	@grep -E '^synth:' $(ECO_SYNTH)/iwana_dpp.log
	@test -s $@

eco-synth: $(ECO_SYNTH)/iwana_dpp.v

# The patched netlist equals the patched RTL
$(ECO_BUILD)/equiv-synth/report.json: $(ECO_SYNTH)/iwana_dpp.v $(EQUIV_INPUTS)
	@cd $(ECO_SRC) && $(call equiv_run,iwana_dpp,$(abspath $(ECO_SYNTH))/iwana_dpp.v,$(abspath $(ECO_SYNTH))/iwana_dpp.stages,$(abspath $(ECO_BUILD))/equiv-synth)

eco-equiv-synth: $(ECO_BUILD)/equiv-synth/report.json

# The placed netlist of the layout equals the patched RTL, as for 1.0's levels
eco-equiv-placed: build/synth/placed/$(ECO_LEVEL).v $(ECO_SYNTH)/iwana_dpp.v FORCE
	@cd $(ECO_SRC) && $(call equiv_run,iwana_dpp,$(abspath build/synth/placed/$(ECO_LEVEL).v),$(abspath $(ECO_SYNTH))/iwana_dpp.stages,$(abspath $(ECO_BUILD))/equiv-placed)
.PHONY: eco-equiv-placed

# Layout to the final stage and GDS, with 1.0's scripts and settings
eco-layout: flow-$(ECO_LEVEL)-final

eco-gds: $(ECO_LAYOUT)/final.gds

# The patched testbench's runs on the patched RTL, for CI
eco-bench: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/iwana_dpp_eco1.toml --only design,bench --out build/signoff/eco1-bench -j $(THREADS)

# The runs reserve and pretrig0 must fail on revision 1.1 as release 2.2 built it, whose
# patch (from the repository's history) reserved a newer window's space only after the older
# event's passes and refused a trigger at PRETRIG 0 between a release and the next written frame
ECO_BEFORE_MEND := ff65c3a
ECO_MEND := $(ECO_BUILD)/mend-fails
ECO_MEND_RUN = timeout 120 $(ECO_MEND)/obj/bench +verilator+seed+1 +verilator+error+limit+100000 +test=$(1) \
  > $(ECO_MEND)/$(1).log 2>&1; \
  if grep -q "BENCH PASS" $(ECO_MEND)/$(1).log; then echo "eco-mend-fails: $(1) passed before the mend"; exit 1; fi; \
  for text in $(2); do grep -q "$$text" $(ECO_MEND)/$(1).log || { tail -n 5 $(ECO_MEND)/$(1).log; \
    echo "eco-mend-fails: $(1) failed without the message '$$text'"; exit 1; }; done; \
  grep -m 2 "Assertion failed" $(ECO_MEND)/$(1).log | sed 's/.*fail: /  /'

.PHONY: eco-mend-fails
eco-mend-fails: $(ECO_SRC)/applied
	@rm -rf $(ECO_MEND) && mkdir -p $(ECO_MEND)/src
	@cp -r rtl constraints tb model tests $(ECO_MEND)/src/
	@git show $(ECO_BEFORE_MEND):eco/eco1.patch > $(ECO_MEND)/eco1.patch
	@cd $(ECO_MEND)/src && patch -p1 --quiet --no-backup-if-mismatch < ../eco1.patch
	@! cmp -s $(ECO_SRC)/rtl/pass_sched.sv $(ECO_MEND)/src/rtl/pass_sched.sv
	@$(call DPP2_CELLS,$(ECO_MEND)/cells.v)
	@echo "eco-mend-fails: build revision 1.1's testbench on release 2.2's patch (log in $(ECO_MEND)/build.log)"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module iwana_dpp_tb \
	  --Mdir $(ECO_MEND)/obj -o bench -j $(THREADS) $(ECO_MEND)/cells.v $(DPP2_SRAM_MODELS) \
	  $(addprefix $(ECO_MEND)/src/rtl/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/iwana_dpp_eco1.json"))["files"]))'))) \
	  $(ECO_SRC)/tb/iwana_dpp_tb.sv > $(ECO_MEND)/build.log 2>&1 || { tail -n 20 $(ECO_MEND)/build.log; exit 1; }
	@echo "eco-mend-fails: run reserve"
	@$(call ECO_MEND_RUN,reserve,"the planned triggers give" "gave no event")
	@echo "eco-mend-fails: run pretrig0"
	@$(call ECO_MEND_RUN,pretrig0,"the planned triggers give" "gave no event")
	@echo "eco-mend-fails: both runs failed before the mend, as they must"

# Hand-made mutants of the change, each of which the patched testbench's
# trigout run must catch; a run that skips the cases with bit 2 set must
# let some through
eco-mutants: $(ECO_SRC)/applied
	$(CHECKS_PYTHON) eco/mutants.py --jobs 3

eco-mutants-fails: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)
	@if $(CHECKS_PYTHON) eco/mutants.py --jobs 3 --out $(ECO_BUILD)/mutants-weak \
	  --plusargs "+test=trigout +skip=accepted_only +verilator+error+limit+100000" > $(ECO_BUILD)/mutants-weak.log 2>&1; then \
	  cat $(ECO_BUILD)/mutants-weak.log; echo "eco-mutants-fails: the weakened run caught every mutant"; exit 1; fi
	@grep "survived" $(ECO_BUILD)/mutants-weak.log | head -n 10
	@echo "eco-mutants-fails: the weakened run let mutants survive, and the check failed, as it must"

# Sign-off of the revision, and the project's own checks on its layout
eco-signoff: eco
	$(SIGNOFF) run signoff/iwana_dpp_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)

ECO_CHECKS := SIGNOFF_OUT_iwana_dpp=$(ECO_SIGNOFF_OUT) CHECKS_BUILD=build/checks-eco1 SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
  CONTROL_X_RTL='$(ECO_SRC)/rtl/*.sv' CONTROL_X_BENCH=$(ECO_SRC)/tests/control_x_tb.sv CONTROL_X_NETLISTS="$(ECO_SYNTH)/iwana_dpp.v build/synth/dpp_shaper.v"
eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

# Revision 1.1's views for integration, from its layout and its sign-off
# run, and their read-back
ECO_SIGNOFF_COMMIT ?= 18543dc
ECO_HANDOFF := HANDOFF_DIR=build/handoff-eco1 HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_STAGE=9_final \
  SIGNOFF_OUT_iwana_dpp=$(ECO_SIGNOFF_OUT) HANDOFF_CHECK_DIR=build/handoff_check-eco1 \
  HANDOFF_READBACK=doc/handoff_readback_1_1.rst SIGNOFF_COMMIT=$(ECO_SIGNOFF_COMMIT)

.PHONY: eco-handoff eco-handoff-check
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

# Picture of the routed layout
eco-picture: doc/figures/$(ECO_LEVEL).png
.PHONY: eco-picture
