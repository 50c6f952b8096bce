# Team tools

SYNTH      := gatesyn
ROUTER     := laypnr
SIMULATOR  := poppy
EQUIV      := eqcheck
SIGNOFF    := signoff

OPENROAD_EXE := $(shell command -v $(ROUTER))

THREADS ?= 4

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Synthesis, one script for both levels
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk
# LEVEL, folder, lanes and, for the derivative, its list of RTL files and, for the speed grade, its SDC
synth_run = SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(strip $(4))" SYNTH_SDC="$(strip $(5))" $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# Lint of the RTL by the synthesis reader's chip rules
# Kit cells come as models written from Liberty; SRAMs as the kit's models, the clock gate as a stub.
LINT_INPUTS := tools/lint_cells.v tools/tools.mk
LINT_MODELS = --empty-blackboxes --ours tools/lint_cells.v --ours $(1) \
  --ours $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  --ours $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  --ours $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
lint_models_run = $(SYNTH) models \
  --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib -o $(1)
lint_run = $(SYNTH) lint --top $(1) --rules chip $(call LINT_MODELS,$(2)) $(3)

# Equivalence of a netlist with the RTL
EQUIV_INPUTS := tools/equiv.sh tools/equiv_job.yaml tools/tools.mk
# LEVEL, netlist, stages, folder and, for the derivative, its lanes and list of RTL files
equiv_run = EQUIV_THREADS=$(THREADS) EQUIV_SOURCES="$(strip $(6))" tools/equiv.sh $(1) $(2) $(3) $(4) $(if $(5),$(5),$(LANES))

# Versions, for the record
tool_versions = for tool in $(SYNTH) $(ROUTER) $(SIMULATOR) $(EQUIV); do $$tool --version 2>&1 | head -n 1; done

# Hooks that the layout flow sources at its steps (flow/common/setup.tcl, flow_hook)
FLOW_HOOKS := $(abspath tools/flow_hooks)
