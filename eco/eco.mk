# Revision 1.1: a metal-only change on the released 1.0 layout
#
# The 1.0 sources stay as they are. The change to the RTL, the model and the
# testbench is eco/eco1.patch, applied to a copy in build/eco1/src; the
# layout change is eco/eco1.tcl, run on the rebuilt 1.0 database once its
# final DEF and GDS are shown to be the released ones.

include eco/masks.mk

ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LAYOUT := $(ECO_BUILD)/flow/iwana_dpp
ECO_BASE := build/flow/iwana_dpp
ECO_SOURCES := $(sort $(wildcard rtl/*.sv constraints/*.sdc tb/*.sv model/*.py) \
  $(shell find tests/cases -type f 2>/dev/null))
ECO_SIGNOFF_OUT := build/signoff/iwana_dpp-eco1

.PHONY: eco eco-src eco-synth eco-equiv-synth eco-cones eco-cones-fails eco-base signoff-chip signoff-eco1 eco-layout eco-gds \
  eco-bench eco-signoff eco-checks eco-masks-release eco-mutants eco-mutants-fails

eco: eco-cones eco-gds eco-masks-release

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

# Synthesis of the patched RTL, as for 1.0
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

# Cones of the change: the registers whose next state differs between the
# 1.0 and the patched netlists, and the new ones, must be those that
# eco/eco1.cones lists and eco/eco1.tcl patches
ECO_BOXES := $(ECO_BUILD)/equiv-synth/in/ref.v.boxes $(ECO_BUILD)/equiv-synth/in/pads.v
eco_cones_run = EQUIV_THREADS=$(THREADS) tools/eco_cones.sh $(1) $(2) $(ECO_BOXES) $(3)

eco-cones: $(ECO_BUILD)/equiv-synth/report.json build/synth/iwana_dpp.v
	@$(call eco_cones_run,build/synth/iwana_dpp.v,$(ECO_SYNTH)/iwana_dpp.v,$(ECO_BUILD)/cones)
	@if diff -u eco/eco1.cones $(ECO_BUILD)/cones/cones.txt; then \
	  echo "eco: the cones of the change are those of eco/eco1.cones"; \
	else echo "eco: FAIL the cones of the change differ from eco/eco1.cones"; exit 1; fi

# Two equal netlists have no cones, and the comparison must say so
eco-cones-fails: $(ECO_BUILD)/equiv-synth/report.json
	@if $(call eco_cones_run,$(ECO_SYNTH)/iwana_dpp.v,$(ECO_SYNTH)/iwana_dpp.v,$(ECO_BUILD)/cones-fails) \
	  > $(ECO_BUILD)/cones-fails.log 2>&1; then \
	  cat $(ECO_BUILD)/cones-fails.log; echo "eco-cones-fails: two equal netlists gave cones"; exit 1; fi
	@grep "nothing changed" $(ECO_BUILD)/cones-fails.log
	@echo "eco-cones-fails: the comparison of two equal netlists failed, as it must"

# The base: the rebuilt 1.0 layout must be the released one, by the SHA-256
# that the README records for the 1.0 final DEF and GDS
eco_release_sha = $(shell sed -n 's/.*release 1\.0 $(1) SHA-256 ``\([0-9a-f]\{64\}\)``.*/\1/p' README.rst)

$(ECO_BUILD)/base.ok: $(ECO_BASE)/9_final.def $(ECO_BASE)/final.gds README.rst
	@mkdir -p $(ECO_BUILD)
	@status=0; \
	for file in def gds; do \
	  case $$file in def) path=$(ECO_BASE)/9_final.def; want="$(call eco_release_sha,DEF)";; \
	    gds) path=$(ECO_BASE)/final.gds; want="$(call eco_release_sha,GDS)";; esac; \
	  have=$$(sha256sum $$path | cut -d' ' -f1); \
	  if [ -z "$$want" ]; then echo "eco: FAIL the README records no SHA-256 for the 1.0 $$file"; status=1; \
	  elif [ "$$have" != "$$want" ]; then echo "eco: FAIL $$path is not the released 1.0 $$file ($$have, released $$want)"; status=1; \
	  else echo "eco: $$path is the released 1.0 $$file ($$have)"; fi; \
	done; \
	[ $$status -eq 0 ] || { echo "eco: a metal-only change is only valid on the released base, so it stops here"; exit 1; }
	@touch $@

eco-base: $(ECO_BUILD)/base.ok

# The change on the routed 1.0 database, saved as a stage of its own
$(ECO_LAYOUT)/10_eco.inputs: eco/eco1.tcl $(ECO_BASE)/9_final.odb $(ECO_BUILD)/base.ok $(FLOW_COMMON) $(FLOW_LATER) \
    flow/iwana_dpp/settings.tcl flow/iwana_dpp/geometry.tcl FORCE
	$(call flow_stamp,eco1 layout)

$(ECO_LAYOUT)/10_eco.odb: $(ECO_LAYOUT)/10_eco.inputs
	@echo "== iwana_dpp eco1"
	cd $(FLOW_ROOT) && FLOW_LEVEL=iwana_dpp FLOW_HOOKS=$(FLOW_HOOKS) ECO_BASE=$(abspath $(ECO_BASE))/9_final.odb \
	  ECO_BUILD=$(abspath $(ECO_LAYOUT)) $(ROUTER) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(ECO_LAYOUT)/10_eco.log eco/eco1.tcl > /dev/null || { tail -20 $(ECO_LAYOUT)/10_eco.log; exit 1; }
	@grep -h "^cell \|^pin \|^eco1: \|^check \|^timing \|^figures " $(ECO_LAYOUT)/10_eco.log

$(ECO_LAYOUT)/10_eco.def: $(ECO_LAYOUT)/10_eco.odb
	@test -s $@

eco-layout: $(ECO_LAYOUT)/10_eco.def

# GDS with seal ring and fill, by the flow's own script
$(ECO_LAYOUT)/final.gds.inputs: $(ECO_LAYOUT)/10_eco.def $(FLOW_DIR)/common/gds.py $(FLOW_DIR)/common/fill.py \
    $(FLOW_DIR)/iwana_dpp/gds_settings.py build/flow/dpp_shaper/final.gds FORCE
	$(call flow_stamp,eco1 gds)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.gds.inputs
	@echo "== iwana_dpp eco1 gds"
	cd $(FLOW_ROOT) && FLOW_LEVEL=iwana_dpp FLOW_GDS_DIR=$(abspath $(ECO_LAYOUT)) FLOW_GDS_DEF=10_eco.def \
	  $(KLAYOUT) -n sg13g2 -zz -r $(FLOW_DIR)/common/gds.py > $(ECO_LAYOUT)/gds.log 2>&1 || \
	  { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	@grep "^gds\|^fill" $(ECO_LAYOUT)/gds.log || true

eco-gds: $(ECO_LAYOUT)/final.gds

# Masks that changed from 1.0: the base layers, and the layers that the
# sign-off configuration's [frozen] table keeps, must not
ECO_KEEP := Activ,GatPoly,Cont,NWell,pSD,SalBlock,ThickGateOx,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
eco-masks-release: $(ECO_LAYOUT)/final.gds $(ECO_BASE)/final.gds
	@$(MAKE) --no-print-directory eco-masks MASKS_BEFORE=$(ECO_BASE)/final.gds MASKS_AFTER=$(ECO_LAYOUT)/final.gds \
	  MASKS_KEEP=$(ECO_KEEP) MASKS_REPORT=$(ECO_BUILD)/masks/report.rst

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

ECO_CHECKS := SIGNOFF_OUT_iwana_dpp=$(ECO_SIGNOFF_OUT) CHECKS_BUILD=build/checks-eco1 \
  CONTROL_X_RTL='$(ECO_SRC)/rtl/*.sv' CONTROL_X_BENCH=$(ECO_SRC)/tests/control_x_tb.sv CONTROL_X_NETLISTS="$(ECO_SYNTH)/iwana_dpp.v build/synth/dpp_shaper.v"
eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

# Revision 1.1's views for integration, from its layout and its sign-off
# run, and their read-back
ECO_HANDOFF := HANDOFF_DIR=build/handoff-eco1 HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_STAGE=10_eco \
  SIGNOFF_OUT_iwana_dpp=$(ECO_SIGNOFF_OUT) HANDOFF_CHECK_DIR=build/handoff_check-eco1 \
  HANDOFF_READBACK=doc/handoff_readback_1_1.rst

.PHONY: eco-handoff eco-handoff-check
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

# Picture of the change: its nets and spare cells, around the two groups
ECO_PICTURE_AREA := 1000 780 1480 930
doc/figures/iwana_dpp_eco1.png: $(ECO_LAYOUT)/10_eco.def eco/eco1_picture.tcl
	@mkdir -p doc/figures
	FLOW_LEVEL=iwana_dpp ECO_DEF=$(ECO_LAYOUT)/10_eco.def ECO_AREA="$(ECO_PICTURE_AREA)" ECO_IMAGE=$(abspath $@) \
	  ECO_CELLS=$$(awk '$$1 == "cell" { print $$5 }' $(ECO_LAYOUT)/eco1.rpt | paste -sd, -) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit -no_init -no_splash -gui eco/eco1_picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

eco-picture: doc/figures/iwana_dpp_eco1.png
.PHONY: eco-picture
