# Own sign-off checks

include tools/four_state.mk

CHECKS_BUILD := build/checks
CHECKS_THREADS ?= 2
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad
CHECKS_STA ?= sta

CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_TECH_LEF := $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef
BANK_SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist
COEF_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

# Liberty of each corner
CHECKS_LIBS_slow := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(BANK_SRAM)_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(COEF_SRAM)_slow_1p08V_125C.lib
CHECKS_LIBS_fast := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(COEF_SRAM)_fast_1p32V_m55C.lib
CHECKS_SPEF_slow := slow_1p08V_125C
CHECKS_SPEF_fast := fast_1p32V_m40C

# Final data, as sign-off writes it for each level
SIGNOFF_OUT_iwana_dpp ?= build/signoff/iwana_dpp
SIGNOFF_OUT_dpp_shaper ?= build/signoff/dpp_shaper
FINAL_NETLIST_iwana_dpp ?= $(SIGNOFF_OUT_iwana_dpp)/layout/final.v
FINAL_NETLIST_dpp_shaper ?= $(SIGNOFF_OUT_dpp_shaper)/layout/final.v
SIGNOFF_OUT_dpp_shaper_133 ?= build/signoff/dpp_shaper_133
FINAL_NETLIST_dpp_shaper_133 ?= $(SIGNOFF_OUT_dpp_shaper_133)/layout/final.v
final_spef = $(SIGNOFF_OUT_$(1))/parasitics/$(CHECKS_SPEF_$(2)).spef
SHAPER_VIEW_slow ?= build/flow/dpp_shaper/dpp_shaper_slow.lib

.PHONY: checks checks-fail checks-placed check-scan check-scan-shaper check-scan-shaper-133 check-scan-placed check-scan-fails \
  check-control-x check-control-x-final check-control-x-placed check-control-x-fails check-flat placed-netlists stitched-netlists check-flat-placed check-flat-fails \
  check-current check-current-cases check-latency check-latency-placed check-latency-fails \
  check-shift-resets check-shift-resets-final check-shift-resets-fails

# A check's own failing case: it must fail, and for the reason given: name, command, log, expected text
define must_fail
	@mkdir -p $(dir $(3))
	@if ( $(2) ) > $(3) 2>&1; then cat $(3); echo "$(1): the check passed its bad input"; exit 1; fi
	@grep -E "FAIL|ERROR|^  [^ ]" $(3) | grep -v "^  [0-9]" | head -n 30
	@grep -q -E "$(4)" $(3) || { echo "$(1): the check failed, but not with '$(4)'"; exit 1; }
	@echo "$(1): the check failed its bad input with '$(4)', as it must"
endef

# Every check on the final data, and every check's own failing case
# Every one runs, and the summary counts those that failed or could not run
CHECKS_FINAL := check-scan check-scan-shaper check-control-x check-control-x-final check-flat check-current check-latency \
  check-shift-resets-final
CHECKS_FAIL := check-scan-fails check-control-x-fails check-flat-fails check-current-cases check-latency-fails \
  check-shift-resets-fails
CHECKS_PLACED := check-scan-placed check-control-x-placed check-flat-placed check-latency-placed

define checks_all
	@passed=0; failed=0; failures=""; \
	for check in $(1); do \
	  echo "checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; echo "checks: $$check FAILED"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "checks: failed:$$failures"; fi; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

checks:
	$(call checks_all,$(CHECKS_FINAL))

checks-fail:
	$(call checks_all,$(CHECKS_FAIL))

checks-placed:
	$(call checks_all,$(CHECKS_PLACED))

# Netlists and estimated parasitics of the placed and stitched layouts, for
# the checks before the routed data exists
PLACED := $(CHECKS_BUILD)/placed
PLACED_LEFS_dpp_shaper := $(CHECKS_TECH_LEF) $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECKS_KIT)/sg13g2_sram/lef/$(BANK_SRAM).lef
PLACED_LEFS_iwana_dpp := $(PLACED_LEFS_dpp_shaper) $(CHECKS_PLATFORM)/lef/sg13g2_io.lef \
  $(CHECKS_PLATFORM)/lef/bondpad_70x70.lef $(CHECKS_KIT)/sg13g2_sram/lef/$(COEF_SRAM).lef \
  build/flow/dpp_shaper/dpp_shaper.lef
PLACED_LIBS_dpp_shaper := $(CHECKS_LIBS_slow)
PLACED_LIBS_iwana_dpp := $(CHECKS_LIBS_slow) $(SHAPER_VIEW_slow)

# The speed grade's shaper, laid out again at 7.5 ns from the same cells
PLACED_LEFS_dpp_shaper_133 := $(PLACED_LEFS_dpp_shaper)
PLACED_LIBS_dpp_shaper_133 := $(PLACED_LIBS_dpp_shaper)

# Write a level's netlist from a stage's DEF when the DEF is newer: LEVEL, stage, name, with parasitics,
# and a folder other than $(PLACED) if given
# The DEF is no prerequisite, so that these checks never start the layout flow.
placed_netlist = $(call placed_netlist_in,$(1),$(2),$(3),$(4),$(or $(5),$(PLACED)))

define placed_netlist_in
	@mkdir -p $(5)
	@test -s build/flow/$(1)/$(2).def || { echo "checks: build/flow/$(1)/$(2).def is missing"; exit 1; }
	@if [ ! -s $(5)/$(1)_$(3).v -o build/flow/$(1)/$(2).def -nt $(5)/$(1)_$(3).v ] || \
	  ! grep -q "from build/flow/$(1)/$(2).def" $(5)/$(1)_$(3).log 2>/dev/null; then \
	  NETLIST_DEF=build/flow/$(1)/$(2).def NETLIST_LEFS="$(PLACED_LEFS_$(1))" NETLIST_LIBS="$(PLACED_LIBS_$(1))" \
	  NETLIST_OUT=$(5)/$(1)_$(3).v NETLIST_SPEF=$(if $(4),$(5)/$(1)_$(3).spef) \
	  $(CHECKS_OPENROAD) -exit -no_init scripts/def_netlist.tcl > $(5)/$(1)_$(3).log 2>&1 || \
	  { tail -n 20 $(5)/$(1)_$(3).log; exit 1; }; \
	  grep "^netlist:" $(5)/$(1)_$(3).log; \
	fi
endef

# The stage that the -placed targets read; from 6_cts on, the clocks can be propagated
CHECKS_STAGE ?= 4_place
CHECKS_CLOCKS ?= ideal

placed-netlists:
	$(call placed_netlist,iwana_dpp,$(CHECKS_STAGE),place,spef)
	$(call placed_netlist,dpp_shaper,$(CHECKS_STAGE),place,spef)

stitched-netlists:
	$(call placed_netlist,iwana_dpp,5_stitch,stitch)
	$(call placed_netlist,dpp_shaper,5_stitch,stitch)

# Scan shift: random bits through every chain of the stitched chip
SCAN_NETLISTS ?= $(FINAL_NETLIST_iwana_dpp) $(FINAL_NETLIST_dpp_shaper)
SCAN_CHAINS ?= build/flow/iwana_dpp/scan_chains.txt
SCAN_WORK ?= $(CHECKS_BUILD)/scan
SCAN_SEED ?= 1
scan_run = $(CHECKS_PYTHON) scripts/scan_shift.py --top $(or $(4),iwana_dpp) --chains $(2) \
  $(foreach netlist,$(1),--netlist $(netlist)) \
  --liberty $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  --macro-liberty $(CHECKS_KIT)/sg13g2_sram/lib/$(BANK_SRAM)_typ_1p20V_25C.lib \
  --macro-liberty $(CHECKS_KIT)/sg13g2_sram/lib/$(COEF_SRAM)_typ_1p20V_25C.lib \
  --model tests/cases/checks/clock_gates.v --seed $(SCAN_SEED) --threads $(CHECKS_THREADS) --work $(3)

check-scan:
	@$(call scan_run,$(SCAN_NETLISTS),$(SCAN_CHAINS),$(SCAN_WORK))

# The shaper's own chain, on its final netlist alone
SCAN_CHAINS_dpp_shaper ?= build/flow/dpp_shaper/scan_chains.txt
check-scan-shaper:
	@$(call scan_run,$(FINAL_NETLIST_dpp_shaper),$(SCAN_CHAINS_dpp_shaper),$(CHECKS_BUILD)/scan-shaper,dpp_shaper)

# The speed grade's shaper chain; its module keeps the name dpp_shaper
SCAN_CHAINS_dpp_shaper_133 ?= build/flow/dpp_shaper_133/scan_chains.txt
SCAN_WORK_dpp_shaper_133 ?= build/dpp2_133/checks/scan-shaper
check-scan-shaper-133:
	@$(call scan_run,$(FINAL_NETLIST_dpp_shaper_133),$(SCAN_CHAINS_dpp_shaper_133),$(SCAN_WORK_dpp_shaper_133),dpp_shaper)

check-scan-placed: stitched-netlists
	@$(call scan_run,$(PLACED)/iwana_dpp_stitch.v $(PLACED)/dpp_shaper_stitch.v,$(SCAN_CHAINS),$(CHECKS_BUILD)/scan-placed)

# A chain flop turned into a buffer from its scan input shortens chain 1 by one
SCAN_BROKEN_FLOP ?= $(shell awk '$$1 == 1 && $$2 == 1000 { print $$3 }' $(SCAN_CHAINS))
check-scan-fails: stitched-netlists
	@$(CHECKS_PYTHON) scripts/break_netlist.py $(PLACED)/iwana_dpp_stitch.v $(CHECKS_BUILD)/scan-broken/iwana_dpp.v \
	  --bypass '$(SCAN_BROKEN_FLOP)' SCD
	$(call must_fail,check-scan-fails,$(call scan_run,$(CHECKS_BUILD)/scan-broken/iwana_dpp.v $(PLACED)/dpp_shaper_stitch.v,$(SCAN_CHAINS),$(CHECKS_BUILD)/scan-broken),$(CHECKS_BUILD)/scan-broken/check.log,chain 1: FAIL)

# Control outputs known after reset, in four states
CONTROL_X_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/$(BANK_SRAM).v $(CHECKS_KIT)/sg13g2_sram/verilog/$(COEF_SRAM).v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/cases/checks/physical_cells.v
CONTROL_X_NETLISTS ?= build/synth/iwana_dpp.v build/synth/dpp_shaper.v
CONTROL_X_RTL ?= rtl/*.sv
CONTROL_X_BENCH ?= tests/control_x_tb.sv
# Name, design files, and a bench and folder other than 1.0's if given
control_x_run = $(CHECKS_PYTHON) scripts/control_x.py --name $(1) --design $(2) --models $(CONTROL_X_MODELS) \
  --bench $(or $(3),$(CONTROL_X_BENCH)) --files $(or $(4),$(CHECKS_BUILD)/control_x)/$(1).f \
  --command "$(call four_state_run,$(or $(4),$(CHECKS_BUILD)/control_x)/$(1).f,control_x_tb)"

check-control-x:
	@status=0; \
	$(call control_x_run,rtl,'$(CONTROL_X_RTL)') || status=1; \
	$(call control_x_run,netlist,$(CONTROL_X_NETLISTS)) || status=1; \
	exit $$status

# The final netlists, with scan stitched and held off
check-control-x-final:
	@$(call control_x_run,final,$(FINAL_NETLIST_iwana_dpp) $(FINAL_NETLIST_dpp_shaper))

check-control-x-placed: stitched-netlists
	@$(call control_x_run,stitched,$(PLACED)/iwana_dpp_stitch.v $(PLACED)/dpp_shaper_stitch.v)

# An undriven ro_valid pad input must show as an unknown output
check-control-x-fails:
	@$(CHECKS_PYTHON) scripts/break_netlist.py $(firstword $(CONTROL_X_NETLISTS)) \
	  $(CHECKS_BUILD)/control_x/broken.v --tie u_pad_north_ro_valid.u_cell c2p z
	$(call must_fail,check-control-x-fails,$(call control_x_run,broken,$(CHECKS_BUILD)/control_x/broken.v $(wordlist 2,9,$(CONTROL_X_NETLISTS))),$(CHECKS_BUILD)/control_x/broken.check,[1-9][0-9]* with an unknown output)

# Flat timing of both levels, each mode at the slow and fast corners
FLAT_MODES ?= func shift
FLAT_SDC_func ?= constraints/iwana_dpp_func.sdc
FLAT_SDC_shift ?= constraints/iwana_dpp_shift.sdc
FLAT_CORNERS ?= slow fast
FLAT_NETLISTS ?= $(FINAL_NETLIST_iwana_dpp) $(FINAL_NETLIST_dpp_shaper)

# Run every mode at every corner: netlists, the top's and the block's SPEF (CORNER for its name),
# clocks, parasitics, more SDC, modes, corners, log folder, and a top other than iwana_dpp if given
case_end := )
flat_run = mkdir -p $(9); status=0; \
  for mode in $(7); do \
    for corner in $(8); do \
      case $$mode in $(foreach mode,$(FLAT_MODES),$(mode)$(case_end) sdc="$(FLAT_SDC_$(mode))";;) esac; \
      case $$corner in $(foreach corner,$(FLAT_CORNERS),$(corner)$(case_end) libs="$(CHECKS_LIBS_$(corner))"; \
        spef=$(CHECKS_SPEF_$(corner));;) esac; \
      FLAT_TOP=$(or $(10),iwana_dpp) FLAT_BLOCK=dpp_shaper FLAT_NETLISTS="$(1)" FLAT_LIBS="$$libs" FLAT_SDC="$$sdc $(6)" \
      FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_SPEF=$(subst CORNER,$$spef,$(2)) \
      FLAT_BLOCK_SPEF=$(subst CORNER,$$spef,$(3)) FLAT_CLOCKS=$(4) FLAT_PARASITICS=$(5) \
        $(CHECKS_STA) -no_init -exit scripts/flat_timing.tcl > $(9)/$$mode-$$corner.log 2>&1 || status=1; \
      grep "^flat: \(ok\|FAIL\|PASS\|ERROR\|note\)" $(9)/$$mode-$$corner.log || status=1; \
    done; \
  done; \
  test $$status -eq 0

check-flat:
	@$(call flat_run,$(FLAT_NETLISTS),$(SIGNOFF_OUT_iwana_dpp)/parasitics/CORNER.spef,$(SIGNOFF_OUT_dpp_shaper)/parasitics/CORNER.spef,propagated,extracted,,$(FLAT_MODES),$(FLAT_CORNERS),$(CHECKS_BUILD)/flat)

# Placed netlists with parasitics estimated from placement
FLAT_PLACED := $(PLACED)/iwana_dpp_place.v $(PLACED)/dpp_shaper_place.v
check-flat-placed: placed-netlists
	@$(call flat_run,$(FLAT_PLACED),$(PLACED)/iwana_dpp_place.spef,$(PLACED)/dpp_shaper_place.spef,$(CHECKS_CLOCKS),estimated,,$(FLAT_MODES),$(FLAT_CORNERS),$(CHECKS_BUILD)/flat-placed)

# A core clock of 4 ns must leave negative setup slack, with its paths named
check-flat-fails: placed-netlists
	$(call must_fail,check-flat-fails,$(call flat_run,$(FLAT_PLACED),$(PLACED)/iwana_dpp_place.spef,$(PLACED)/dpp_shaper_place.spef,ideal,estimated,tests/cases/checks/flat_fast_clock.sdc,func,slow,$(CHECKS_BUILD)/flat-fails),$(CHECKS_BUILD)/flat-fails/check.log,FAIL func slow setup path)

# Current density of each level's static drop run
CURRENT_LEVELS ?= dpp_shaper iwana_dpp
current_run = $(CHECKS_PYTHON) scripts/current_density.py $(1) --lef $(CHECKS_TECH_LEF) --def $(2) \
  $(foreach lef,$(3),--cell-lef $(lef))

# The cells', pads' and macros' LEFs, whose supply pin shapes carry current too
CURRENT_CELL_LEFS_dpp_shaper := $(filter-out $(CHECKS_TECH_LEF),$(PLACED_LEFS_dpp_shaper))
CURRENT_CELL_LEFS_iwana_dpp := $(filter-out $(CHECKS_TECH_LEF),$(PLACED_LEFS_iwana_dpp))

check-current:
	@status=0; \
	$(foreach level,$(CURRENT_LEVELS),echo "current: $(level)"; \
	  $(call current_run,$(SIGNOFF_OUT_$(level))/ir,$(SIGNOFF_OUT_$(level))/layout/final.def,$(CURRENT_CELL_LEFS_$(level))) || status=1;) \
	exit $$status

# The hand-made grid passes, and a segment or via over its limit and a bad header fail
CURRENT_CASES := tests/cases/checks/current_density
check-current-cases:
	@$(call current_run,$(CURRENT_CASES)/pass/VDD.current.csv,$(CURRENT_CASES)/grid.def)
	$(call must_fail,check-current-cases segment,$(call current_run,$(CURRENT_CASES)/segment/VDD.current.csv,$(CURRENT_CASES)/grid.def),$(CHECKS_BUILD)/current/segment.log,FAIL 0.5 mA of 0.44 mA)
	$(call must_fail,check-current-cases via,$(call current_run,$(CURRENT_CASES)/via/VDD.current.csv,$(CURRENT_CASES)/grid.def),$(CHECKS_BUILD)/current/via.log,FAIL 2.5 mA of 2 mA)
	$(call must_fail,check-current-cases header,$(call current_run,$(CURRENT_CASES)/header/VDD.current.csv,$(CURRENT_CASES)/grid.def),$(CHECKS_BUILD)/current/header.log,does not start with the header)
	@$(call current_run,$(CURRENT_CASES)/pin/VDD.current.csv,$(CURRENT_CASES)/grid_pins.def,$(CURRENT_CASES)/cells.lef)
	$(call must_fail,check-current-cases pin width,$(call current_run,$(CURRENT_CASES)/pin/VDD.current.csv,$(CURRENT_CASES)/grid_pins.def),$(CHECKS_BUILD)/current/pin_width.log,FAIL 3 mA of 0.4 mA)
	$(call must_fail,check-current-cases pin over,$(call current_run,$(CURRENT_CASES)/pin_over/VDD.current.csv,$(CURRENT_CASES)/grid_pins.def,$(CURRENT_CASES)/cells.lef),$(CHECKS_BUILD)/current/pin_over.log,FAIL 10 mA of 8 mA)
	$(call must_fail,check-current-cases pin lef,$(call current_run,$(CURRENT_CASES)/pin/VDD.current.csv,$(CURRENT_CASES)/grid_pins.def,$(CHECKS_PLATFORM)/lef/bondpad_70x70.lef),$(CHECKS_BUILD)/current/pin_lef.log,no LEF given for 1 masters)

# Bank read latency of the chip at the slow corner
LATENCY_NETLIST ?= $(FINAL_NETLIST_iwana_dpp)
LATENCY_SPEF ?= $(call final_spef,iwana_dpp,slow)
LATENCY_CLOCKS ?= propagated
latency_run = LATENCY_NETLISTS="$(1)" LATENCY_LIBS="$(CHECKS_LIBS_slow) $(SHAPER_VIEW_slow)" \
  LATENCY_SDC=$(FLAT_SDC_func) LATENCY_SPEF=$(2) LATENCY_CLOCKS=$(3) \
  $(CHECKS_STA) -no_init -exit scripts/bank_latency.tcl > $(4) 2>&1; \
  status=$$?; grep "^latency:" $(4) || status=1; test $$status -eq 0

check-latency:
	@mkdir -p $(CHECKS_BUILD)/latency
	@$(call latency_run,$(LATENCY_NETLIST),$(LATENCY_SPEF),$(LATENCY_CLOCKS),$(CHECKS_BUILD)/latency/latency.log)

check-latency-placed: placed-netlists
	@mkdir -p $(CHECKS_BUILD)/latency-placed
	@$(call latency_run,$(PLACED)/iwana_dpp_place.v,$(PLACED)/iwana_dpp_place.spef,$(CHECKS_CLOCKS),$(CHECKS_BUILD)/latency-placed/latency.log)

# A read-data register turned into a buffer skips a stage of bank 3
check-latency-fails: placed-netlists
	@$(CHECKS_PYTHON) scripts/break_netlist.py $(PLACED)/iwana_dpp_place.v $(CHECKS_BUILD)/latency-broken/iwana_dpp.v \
	  --bypass 'u_bank3.rd_data[5]$$_DFF_PN0_' D
	$(call must_fail,check-latency-fails,$(call latency_run,$(CHECKS_BUILD)/latency-broken/iwana_dpp.v,$(PLACED)/iwana_dpp_place.spef,ideal,$(CHECKS_BUILD)/latency-broken/latency.log),$(CHECKS_BUILD)/latency-broken/check.log,u_bank3: FAIL)

# SPI resets in shift mode: each equals rst_n whatever the blocking latch holds
SHIFT_RESETS_NETLISTS ?= $(SYNTH_DIR)/iwana_dpp.v
shift_resets_run = mkdir -p $(dir $(3)); SHIFT_NETLISTS="$(1)" SHIFT_LIBS="$(CHECKS_LIBS_slow) $(SHAPER_VIEW_slow)" \
  SHIFT_TEST_MODE=$(2) $(CHECKS_STA) -no_init -exit scripts/shift_resets.tcl > $(3) 2>&1; \
  status=$$?; grep "^shift:\|^  " $(3) || status=1; test $$status -eq 0

check-shift-resets:
	@$(call shift_resets_run,$(SHIFT_RESETS_NETLISTS),1,$(CHECKS_BUILD)/shift_resets/synth.log)

check-shift-resets-final:
	@$(call shift_resets_run,$(FINAL_NETLIST_iwana_dpp),1,$(CHECKS_BUILD)/shift_resets/final.log)

# With test_mode at 0 the latch does reach the resets, so the same check must fail
check-shift-resets-fails:
	$(call must_fail,check-shift-resets-fails,$(call shift_resets_run,$(SHIFT_RESETS_NETLISTS),0,$(CHECKS_BUILD)/shift_resets/functional.log),$(CHECKS_BUILD)/shift_resets/functional.check,FAIL the SPI resets depend on the blocking latch)

# Clock trees and worst paths of the signed-off layout, one level, mode and corner a session
RECORDS_BUILD ?= build/records
RECORDS_RUN ?= sign-off run at commit b173ef7
RECORDS_TABLES ?= runs/clock_trees_tables.rst
RECORDS_VIEWER ?= $(VIEWER)
RECORDS_THREADS ?= $(CHECKS_THREADS)
RECORDS_PATHS ?= 10
RECORDS_LAYOUT_iwana_dpp ?= build/flow/iwana_dpp/9_final.def
RECORDS_LAYOUT_dpp_shaper ?= build/flow/dpp_shaper/9_final.def
RECORDS_SDC_iwana_dpp_func ?= $(FLAT_SDC_func)
RECORDS_SDC_iwana_dpp_shift ?= $(FLAT_SDC_shift)
RECORDS_SDC_dpp_shaper_func ?= constraints/dpp_shaper.sdc
RECORDS_SESSIONS ?= iwana_dpp-func-slow iwana_dpp-func-fast iwana_dpp-shift-slow iwana_dpp-shift-fast \
  dpp_shaper-func-slow dpp_shaper-func-fast
# Shaper views of each chip level
RECORDS_SHAPER_iwana_dpp ?= build/flow/dpp_shaper
RECORDS_SHAPER_iwana_dpp2 ?= build/flow/dpp_shaper
RECORDS_SHAPER_iwana_dpp2_133 ?= build/flow/dpp_shaper_133
records_libs = $(CHECKS_LIBS_$(2)) $(if $(RECORDS_SHAPER_$(1)),$(RECORDS_SHAPER_$(1))/dpp_shaper_$(2).lib)

# One session: level, mode, corner, record file, SPEF
records_session = mkdir -p $(dir $(4)); TREES_LEVEL=$(1) TREES_MODE=$(2) TREES_CORNER=$(3) TREES_OUT=$(4) \
  TREES_DEF=$(RECORDS_LAYOUT_$(1)) TREES_LEFS="$(PLACED_LEFS_$(1))" TREES_LIBS="$(call records_libs,$(1),$(3))" \
  TREES_SPEF=$(5) TREES_SDC=$(RECORDS_SDC_$(1)_$(2)) TREES_PATHS=$(RECORDS_PATHS) TREES_OFFSETS='$(RECORDS_OFFSETS_$(1))' \
  TREES_BRANCHES='$(RECORDS_BRANCHES_$(1))' $(RECORDS_VIEWER) -exit -no_init -no_splash -threads $(RECORDS_THREADS) scripts/clock_trees.tcl > $(4).log 2>&1; \
  status=$$?; grep "^trees:" $(4).log || status=1; test $$status -eq 0

records_tables = $(CHECKS_PYTHON) scripts/clock_tables.py --run "$(RECORDS_RUN)" --signoff iwana_dpp=$(SIGNOFF_OUT_iwana_dpp) \
  --signoff dpp_shaper=$(SIGNOFF_OUT_dpp_shaper) --paths $(RECORDS_PATHS) --out $(2) \
  $(foreach session,$(RECORDS_SESSIONS),--session $(1)/$(session).tsv)

# Every session in turn, then the tables
records_one = echo "records: $(2)" && ( $(call records_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(RECORDS_BUILD)/$(2).tsv,$(call final_spef,$(word 1,$(1)),$(word 3,$(1)))) )

.PHONY: records records-fail
records:
	@$(foreach session,$(RECORDS_SESSIONS),$(call records_one,$(subst -, ,$(session)),$(session)) && ) true
	@$(call records_tables,$(RECORDS_BUILD),$(RECORDS_TABLES))

# A missing SPEF stops the session, and a record without core_clk stops the tables
records-fail:
	$(call must_fail,records-fail spef,$(call records_session,iwana_dpp,func,slow,$(RECORDS_BUILD)/fail/spef.tsv,$(RECORDS_BUILD)/fail/missing.spef),$(RECORDS_BUILD)/fail/spef.check,missing.spef is missing)
	@mkdir -p $(RECORDS_BUILD)/fail/clock
	@for session in $(RECORDS_SESSIONS); do \
	  test -s $(RECORDS_BUILD)/$$session.tsv || { echo "records-fail: run make records first"; exit 1; }; \
	  grep -v "^clock	core_clk	" $(RECORDS_BUILD)/$$session.tsv > $(RECORDS_BUILD)/fail/clock/$$session.tsv; \
	  if [ -f $(RECORDS_BUILD)/$$session.tsv.paths.json ]; then \
	    cp $(RECORDS_BUILD)/$$session.tsv.paths.json $(RECORDS_BUILD)/fail/clock/; fi; \
	done
	$(call must_fail,records-fail clock,$(call records_tables,$(RECORDS_BUILD)/fail/clock,$(RECORDS_BUILD)/fail/clock/tables.rst),$(RECORDS_BUILD)/fail/clock.check,no clock core_clk)

# Per-bank latency table for the integration notes, from the latency check's
# log; a log that lacks a bank must stop it
LATENCY_TABLE ?= doc/bank_latency_table.rst
LATENCY_RUN ?= $(RECORDS_RUN)
latency_table_run = $(CHECKS_PYTHON) scripts/latency_table.py $(1) --run "$(LATENCY_RUN)" --out $(2)

.PHONY: latency-table latency-table-fails
latency-table:
	@$(call latency_table_run,$(CHECKS_BUILD)/latency/latency.log,$(LATENCY_TABLE))

latency-table-fails:
	@mkdir -p $(CHECKS_BUILD)/latency-table
	@grep -v "u_bank5" $(CHECKS_BUILD)/latency/latency.log > $(CHECKS_BUILD)/latency-table/no_bank5.log
	$(call must_fail,latency-table-fails,$(call latency_table_run,$(CHECKS_BUILD)/latency-table/no_bank5.log,$(CHECKS_BUILD)/latency-table/table.rst),$(CHECKS_BUILD)/latency-table/check.log,bank 5 is missing)


# TopMetal2 space beside wide lines (the kit's TM2.bR). The deck must match
# its cases, and a copy of it measured with shielding, which misses two wide
# lines side by side, must fail them. On a level's layout it allows no marker.
TOPMETAL2_DECK := signoff/decks/topmetal2_wide_space.drc
TOPMETAL2_BUILD := $(CHECKS_BUILD)/topmetal2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOPMETAL2_TOP_iwana_dpp_1_1 := iwana_dpp
TOPMETAL2_TOP_iwana_dpp2_133 := iwana_dpp2
topmetal2_cases = $(KLAYOUT_PYTHON) scripts/topmetal2_cases.py $(1) $(2)

.PHONY: check-topmetal2-deck check-topmetal2-deck-fails
check-topmetal2-deck:
	@$(call topmetal2_cases,$(TOPMETAL2_DECK),$(TOPMETAL2_BUILD)/cases)

check-topmetal2-deck-fails:
	@mkdir -p $(TOPMETAL2_BUILD)
	@sed 's/, transparent)/)/' $(TOPMETAL2_DECK) > $(TOPMETAL2_BUILD)/shielded.drc
	$(call must_fail,check-topmetal2-deck-fails,$(call topmetal2_cases,$(TOPMETAL2_BUILD)/shielded.drc,$(TOPMETAL2_BUILD)/shielded),$(TOPMETAL2_BUILD)/shielded.log,wide_close: FAIL 0 markers)

# TOPMETAL2_GDS names another layout of the level
check-topmetal2-%: FORCE
	@gds=$(or $(TOPMETAL2_GDS),build/flow/$*/final.gds); mkdir -p $(TOPMETAL2_BUILD); \
	test -s $$gds || { echo "check-topmetal2-$*: FAIL $$gds is missing"; exit 1; }; \
	echo "check-topmetal2-$*: $(TOPMETAL2_DECK) on $$gds"; \
	$(KLAYOUT) -b -r $(TOPMETAL2_DECK) -rd input=$$(realpath $$gds) -rd top_cell=$(or $(TOPMETAL2_TOP_$*),$*) \
	  -rd report=$(abspath $(TOPMETAL2_BUILD))/$*.lyrdb > $(TOPMETAL2_BUILD)/$*.log 2>&1 || { tail -n 20 $(TOPMETAL2_BUILD)/$*.log; exit 1; }; \
	grep -q "TopMetal2 shapes: [1-9]" $(TOPMETAL2_BUILD)/$*.log || { echo "check-topmetal2-$*: FAIL no TopMetal2 read"; exit 1; }; \
	grep -q "<name>TM2.bR</name>" $(TOPMETAL2_BUILD)/$*.lyrdb || { echo "check-topmetal2-$*: FAIL the report has no TM2.bR"; exit 1; }; \
	markers=$$(grep -c "<item>" $(TOPMETAL2_BUILD)/$*.lyrdb); \
	if [ "$$markers" -ne 0 ]; then echo "check-topmetal2-$*: FAIL $$markers markers of TM2.bR, in $(TOPMETAL2_BUILD)/$*.lyrdb"; exit 1; fi; \
	echo "check-topmetal2-$*: no marker of TM2.bR"
