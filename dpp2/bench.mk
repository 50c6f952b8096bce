# Testbench cases and lane checks of the derivative

DPP2_CASES := dpp2/tests/cases
DPP2_CASES_OUT := $(DPP2_BUILD)/cases
VERILATOR ?= verilator

.PHONY: dpp2-cases dpp2-cases-check dpp2-cases-check-fails dpp2-lane1-fault

dpp2-cases:
	python3 dpp2/model/make_cases.py

# Regenerate into the build folder and compare with the committed cases
dpp2-cases-check:
	@rm -rf $(DPP2_CASES_OUT) && mkdir -p $(DPP2_CASES_OUT)
	@python3 dpp2/model/make_cases.py --out $(DPP2_CASES_OUT) > $(DPP2_BUILD)/cases.log 2>&1 || \
	  { tail -n 20 $(DPP2_BUILD)/cases.log; exit 1; }
	@cp $(DPP2_CASES)/README.rst $(DPP2_CASES_OUT)/ 2>/dev/null || true
	@diff -r $(DPP2_CASES) $(DPP2_CASES_OUT) > $(DPP2_BUILD)/cases.diff || \
	  { head -n 20 $(DPP2_BUILD)/cases.diff; echo "dpp2-cases-check: FAIL, cases differ from the generator"; exit 1; }
	@echo "dpp2-cases-check: cases match the generator"

# Change one committed word in a copy and expect the comparison to fail
dpp2-cases-check-fails:
	@rm -rf $(DPP2_BUILD)/cases-bad && mkdir -p $(DPP2_BUILD)/cases-bad
	@cp -r $(DPP2_CASES)/. $(DPP2_BUILD)/cases-bad/
	@sed -i '3s/^./f/' $(DPP2_BUILD)/cases-bad/workload/expect.hex
	@if $(MAKE) --no-print-directory dpp2-cases-check DPP2_CASES=$(DPP2_BUILD)/cases-bad > $(DPP2_BUILD)/cases-bad.log 2>&1; then \
	  echo "dpp2-cases-check-fails: a changed case file was let through"; exit 1; fi
	@grep FAIL $(DPP2_BUILD)/cases-bad.log
	@echo "dpp2-cases-check-fails: the check failed on a changed case file, as it must"

# Invert one energy bit of lane 1 alone and expect the testbench to fail
DPP2_FAULT := $(DPP2_BUILD)/lane1-fault
DPP2_SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
dpp2-lane1-fault:
	@rm -rf $(DPP2_FAULT) && mkdir -p $(DPP2_FAULT)
	@python3 -c 'import sys; sys.argv = ["x"]; import importlib.util as u; s = u.spec_from_file_location("m", "eco/mutants.py"); m = u.module_from_spec(s); s.loader.exec_module(m); open("$(DPP2_FAULT)/cells.v", "w").write(m.CELLS)'
	@sed 's/\.res_energy  (res_energy\[i\]),/.res_energy  (shaper_energy),/; s/^    dpp_shaper u_shaper (/    logic [23:0] shaper_energy;\n    assign res_energy[i] = shaper_energy ^ ((i == 1) ? 24'"'"'h000100 : 24'"'"'h0);\n\n    dpp_shaper u_shaper (/' \
	  dpp2/rtl/iwana_dpp2.sv > $(DPP2_FAULT)/iwana_dpp2.sv
	@! cmp -s dpp2/rtl/iwana_dpp2.sv $(DPP2_FAULT)/iwana_dpp2.sv
	@echo "dpp2-lane1-fault: build (log in $(DPP2_FAULT)/build.log)"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module iwana_dpp2_tb \
	  --Mdir $(DPP2_FAULT)/obj -o bench -j $(THREADS) $(DPP2_FAULT)/cells.v $(DPP2_SRAM_MODELS) \
	  $(filter-out dpp2/rtl/iwana_dpp2.sv,$(DPP2_RTL)) $(DPP2_FAULT)/iwana_dpp2.sv dpp2/tb/iwana_dpp2_tb.sv \
	  > $(DPP2_FAULT)/build.log 2>&1 || { tail -n 20 $(DPP2_FAULT)/build.log; exit 1; }
	@echo "dpp2-lane1-fault: run +test=workload"
	@timeout 120 $(DPP2_FAULT)/obj/bench +verilator+seed+1 +verilator+error+limit+100000 +test=workload > $(DPP2_FAULT)/run.log 2>&1; \
	  if grep -q "BENCH PASS" $(DPP2_FAULT)/run.log; then echo "dpp2-lane1-fault: the testbench passed a lane 1 fault"; exit 1; fi; \
	  grep -q "BENCH FAIL" $(DPP2_FAULT)/run.log || { tail -n 5 $(DPP2_FAULT)/run.log; echo "dpp2-lane1-fault: no verdict"; exit 1; }
	@grep -m 3 -i "fail\|error" $(DPP2_FAULT)/run.log
	@echo "dpp2-lane1-fault: the testbench caught the lane 1 fault, as it must"
