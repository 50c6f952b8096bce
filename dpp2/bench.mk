# Testbench cases and lane checks of the derivative and its speed grade

DPP2_CASES_OUT := $(DPP2_BUILD)/cases
VERILATOR ?= verilator

# The model's core period, revision and back-to-back spacing of each grade; 2.0 takes the defaults
ifeq ($(DPP2_GRADE),133)
DPP2_TARGET := dpp2_133
DPP2_MODEL_ARGS := --period-ns 7.5 --revision 2 1 --spacing 700
else
DPP2_TARGET := dpp2
DPP2_MODEL_ARGS :=
endif

# Plusargs of a run on a planted copy of the grade's cases
dpp2_cases_plusargs = $(filter-out +cases=%,$(DPP2_PLUSARGS)) +cases=$(1)/

.PHONY: dpp2-cases dpp2-cases-check dpp2-cases-check-fails dpp2-lane1-fault

dpp2-cases:
	python3 dpp2/model/make_cases.py $(DPP2_MODEL_ARGS) --out $(DPP2_CASES)

# Regenerate into the build folder and compare with the committed cases byte for byte
dpp2-cases-check:
	@rm -rf $(DPP2_CASES_OUT) && mkdir -p $(DPP2_CASES_OUT)
	@echo "$(DPP2_TARGET)-cases-check: generate $(DPP2_CASES_OUT) with $(or $(DPP2_MODEL_ARGS),the model's defaults)"
	@python3 dpp2/model/make_cases.py $(DPP2_MODEL_ARGS) --out $(DPP2_CASES_OUT) > $(DPP2_BUILD)/cases.log 2>&1 || \
	  { tail -n 20 $(DPP2_BUILD)/cases.log; exit 1; }
	@head -n 2 $(DPP2_BUILD)/cases.log
	@cp $(DPP2_CASES)/README.rst $(DPP2_CASES_OUT)/ 2>/dev/null || true
	@diff -r $(DPP2_CASES) $(DPP2_CASES_OUT) > $(DPP2_BUILD)/cases.diff || \
	  { head -n 20 $(DPP2_BUILD)/cases.diff; echo "$(DPP2_TARGET)-cases-check: FAIL, cases differ from the generator"; exit 1; }
	@echo "$(DPP2_TARGET)-cases-check: $(DPP2_CASES) matches the generator byte for byte, $$(find $(DPP2_CASES) -name '*.hex' | wc -l) files"

# Change one committed word in a copy and expect the comparison to fail
dpp2-cases-check-fails:
	@rm -rf $(DPP2_BUILD)/cases-bad && mkdir -p $(DPP2_BUILD)/cases-bad
	@cp -r $(DPP2_CASES)/. $(DPP2_BUILD)/cases-bad/
	@sed -i '3s/^./f/' $(DPP2_BUILD)/cases-bad/workload/expect.hex
	@! cmp -s $(DPP2_CASES)/workload/expect.hex $(DPP2_BUILD)/cases-bad/workload/expect.hex
	@if $(MAKE) --no-print-directory dpp2-cases-check DPP2_CASES=$(DPP2_BUILD)/cases-bad > $(DPP2_BUILD)/cases-bad.log 2>&1; then \
	  echo "$(DPP2_TARGET)-cases-check-fails: a changed case file was let through"; exit 1; fi
	@grep FAIL $(DPP2_BUILD)/cases-bad.log
	@echo "$(DPP2_TARGET)-cases-check-fails: the check failed on a changed case file, as it must"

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
	@echo "$(DPP2_TARGET)-lane1-fault: build (log in $(DPP2_FAULT)/build.log)"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module iwana_dpp2_tb \
	  --Mdir $(DPP2_FAULT)/obj -o bench -j $(THREADS) $(DPP2_FAULT)/cells.v $(DPP2_SRAM_MODELS) \
	  $(filter-out dpp2/rtl/iwana_dpp2.sv,$(DPP2_RTL)) $(DPP2_FAULT)/iwana_dpp2.sv dpp2/tb/iwana_dpp2_tb.sv \
	  > $(DPP2_FAULT)/build.log 2>&1 || { tail -n 20 $(DPP2_FAULT)/build.log; exit 1; }
	@echo "$(DPP2_TARGET)-lane1-fault: run +test=workload$(if $(DPP2_PLUSARGS), $(DPP2_PLUSARGS))"
	@timeout 120 $(DPP2_FAULT)/obj/bench +verilator+seed+1 +verilator+error+limit+100000 +test=workload $(DPP2_PLUSARGS) \
	  > $(DPP2_FAULT)/run.log 2>&1; \
	  if grep -q "BENCH PASS" $(DPP2_FAULT)/run.log; then echo "$(DPP2_TARGET)-lane1-fault: the testbench passed a lane 1 fault"; exit 1; fi; \
	  grep -q "BENCH FAIL" $(DPP2_FAULT)/run.log || { tail -n 5 $(DPP2_FAULT)/run.log; echo "$(DPP2_TARGET)-lane1-fault: no verdict"; exit 1; }
	@grep -m 3 -i "fail\|error" $(DPP2_FAULT)/run.log
	@echo "$(DPP2_TARGET)-lane1-fault: the testbench caught the lane 1 fault, as it must"

# Planted faults that the testbench must catch: a refused trigger planned as accepted, a wrong
# expected energy, records expected out of channel-list order, a trace expected to end unsent
# that is sent, and copies of the testbench whose lane count no longer fits the chip, which the
# round and event figures must reject
DPP2_BENCH_FAILS := $(DPP2_BUILD)/bench-fails
DPP2_BENCH_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module iwana_dpp2_tb --Mdir $(1)/obj -o bench -j $(THREADS) $(DPP2_SRAM_MODELS) $(2) \
  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
DPP2_CELLS = python3 -c 'import sys; sys.argv = ["x"]; import importlib.util as u; s = u.spec_from_file_location("m", "eco/mutants.py"); m = u.module_from_spec(s); s.loader.exec_module(m); open("$(1)", "w").write(m.CELLS)'
DPP2_BENCH_EXPECT_FAIL = timeout 120 $(1)/obj/bench +verilator+seed+1 +verilator+error+limit+100000 +test=$(2) $(3) \
  > $(1)/$(4).log 2>&1; \
  if grep -q "BENCH PASS" $(1)/$(4).log; then echo "$(DPP2_TARGET)-bench-fails: $(4) was let through"; exit 1; fi; \
  for text in $(5); do grep -q "$$text" $(1)/$(4).log || { tail -n 5 $(1)/$(4).log; \
    echo "$(DPP2_TARGET)-bench-fails: $(4) failed without the message '$$text'"; exit 1; }; done; \
  grep -m 1 "Assertion failed" $(1)/$(4).log | sed 's/.*fail: /  /'

.PHONY: dpp2-bench-fails
dpp2-bench-fails:
	@rm -rf $(DPP2_BENCH_FAILS) && mkdir -p $(DPP2_BENCH_FAILS)/bench $(DPP2_BENCH_FAILS)/one-lane $(DPP2_BENCH_FAILS)/no-lanes
	@$(call DPP2_CELLS,$(DPP2_BENCH_FAILS)/cells.v)
	@echo "$(DPP2_TARGET)-bench-fails: build the testbench and two copies with other round counts"
	@$(call DPP2_BENCH_BUILD,$(DPP2_BENCH_FAILS)/bench,$(DPP2_BENCH_FAILS)/cells.v $(DPP2_RTL) dpp2/tb/iwana_dpp2_tb.sv)
	@sed 's|return (records + LANES - 1) / LANES;|return records;|' dpp2/tb/iwana_dpp2_tb.sv \
	  > $(DPP2_BENCH_FAILS)/one-lane/iwana_dpp2_tb.sv
	@sed 's|return (records + LANES - 1) / LANES;|return 1;|; s|if (pairs < 3) begin|if (pairs < 300) begin|' \
	  dpp2/tb/iwana_dpp2_tb.sv > $(DPP2_BENCH_FAILS)/no-lanes/iwana_dpp2_tb.sv
	@! cmp -s dpp2/tb/iwana_dpp2_tb.sv $(DPP2_BENCH_FAILS)/one-lane/iwana_dpp2_tb.sv
	@! cmp -s dpp2/tb/iwana_dpp2_tb.sv $(DPP2_BENCH_FAILS)/no-lanes/iwana_dpp2_tb.sv
	@$(call DPP2_BENCH_BUILD,$(DPP2_BENCH_FAILS)/one-lane,$(DPP2_BENCH_FAILS)/cells.v $(DPP2_RTL) \
	  $(DPP2_BENCH_FAILS)/one-lane/iwana_dpp2_tb.sv)
	@$(call DPP2_BENCH_BUILD,$(DPP2_BENCH_FAILS)/no-lanes,$(DPP2_BENCH_FAILS)/cells.v $(DPP2_RTL) \
	  $(DPP2_BENCH_FAILS)/no-lanes/iwana_dpp2_tb.sv)
	@for plant in plan record order drop; do \
	  python3 dpp2/model/plant_cases.py $(DPP2_CASES) $(DPP2_BENCH_FAILS)/cases-$$plant $$plant || exit 1; done
	@echo "$(DPP2_TARGET)-bench-fails: run trigout with a busy trigger planned as accepted"
	@$(call DPP2_BENCH_EXPECT_FAIL,$(DPP2_BENCH_FAILS)/bench,trigout,$(call dpp2_cases_plusargs,$(DPP2_BENCH_FAILS)/cases-plan),plan,\
	  "the planned triggers give" "gave no event")
	@echo "$(DPP2_TARGET)-bench-fails: run lanes with a wrong expected energy"
	@$(call DPP2_BENCH_EXPECT_FAIL,$(DPP2_BENCH_FAILS)/bench,lanes,$(call dpp2_cases_plusargs,$(DPP2_BENCH_FAILS)/cases-record),record,\
	  "record 3: expected ch 5")
	@echo "$(DPP2_TARGET)-bench-fails: run lanes with two records expected out of order"
	@$(call DPP2_BENCH_EXPECT_FAIL,$(DPP2_BENCH_FAILS)/bench,lanes,$(call dpp2_cases_plusargs,$(DPP2_BENCH_FAILS)/cases-order),order,\
	  "record 1: expected ch")
	@echo "$(DPP2_TARGET)-bench-fails: run lanes with the trace expected to end unsent but no readout reset"
	@$(call DPP2_BENCH_EXPECT_FAIL,$(DPP2_BENCH_FAILS)/bench,lanes,$(call dpp2_cases_plusargs,$(DPP2_BENCH_FAILS)/cases-drop),drop,\
	  "without an armed trace")
	@echo "$(DPP2_TARGET)-bench-fails: run workload with a testbench that counts one round a record"
	@$(call DPP2_BENCH_EXPECT_FAIL,$(DPP2_BENCH_FAILS)/one-lane,workload,$(DPP2_PLUSARGS),one-lane,\
	  "back-to-back events .* less than 4 rounds")
	@echo "$(DPP2_TARGET)-bench-fails: run workload with a testbench that counts one round an event"
	@$(call DPP2_BENCH_EXPECT_FAIL,$(DPP2_BENCH_FAILS)/no-lanes,workload,$(DPP2_PLUSARGS),no-lanes,\
	  "no two events with different round counts" "longer than 1 rounds of 1.100" "back-to-back pairs .* fewer than 3")
	@echo "$(DPP2_TARGET)-bench-fails: every planted fault failed the testbench, as it must"

# The runs reserve and pretrig0 must fail on the scheduler and ring of release 2.2, which reserved
# a newer window's space only after the older event's passes and refused a trigger at PRETRIG 0
# between a release and the next written frame. The files come from the repository's history.
DPP2_BEFORE_MEND := ff65c3a
DPP2_MEND := $(DPP2_BUILD)/mend-fails
DPP2_MEND_FILES := dpp2/rtl/pass_sched.sv dpp2/rtl/ring_ctrl.sv dpp2/rtl/iwana_dpp2.sv
DPP2_MEND_RUN = timeout 120 $(DPP2_MEND)/obj/bench +verilator+seed+1 +verilator+error+limit+100000 +test=$(1) \
  $(DPP2_PLUSARGS) > $(DPP2_MEND)/$(1).log 2>&1; \
  if grep -q "BENCH PASS" $(DPP2_MEND)/$(1).log; then echo "$(DPP2_TARGET)-mend-fails: $(1) passed before the mend"; exit 1; fi; \
  for text in $(2); do grep -q "$$text" $(DPP2_MEND)/$(1).log || { tail -n 5 $(DPP2_MEND)/$(1).log; \
    echo "$(DPP2_TARGET)-mend-fails: $(1) failed without the message '$$text'"; exit 1; }; done; \
  grep -m 2 "Assertion failed" $(DPP2_MEND)/$(1).log | sed 's/.*fail: /  /'

.PHONY: dpp2-mend-fails
dpp2-mend-fails:
	@rm -rf $(DPP2_MEND) && mkdir -p $(DPP2_MEND)/rtl
	@$(call DPP2_CELLS,$(DPP2_MEND)/cells.v)
	@git show $(DPP2_BEFORE_MEND):rtl/pass_sched.sv > $(DPP2_MEND)/rtl/pass_sched.sv
	@git show $(DPP2_BEFORE_MEND):dpp2/rtl/ring_ctrl.sv > $(DPP2_MEND)/rtl/ring_ctrl.sv
	@git show $(DPP2_BEFORE_MEND):dpp2/rtl/iwana_dpp2.sv > $(DPP2_MEND)/rtl/iwana_dpp2.sv
	@for file in $(DPP2_MEND_FILES); do ! cmp -s $$file $(DPP2_MEND)/rtl/$$(basename $$file) || \
	  { echo "$(DPP2_TARGET)-mend-fails: $$file is release 2.2's"; exit 1; }; done
	@echo "$(DPP2_TARGET)-mend-fails: build the testbench on release 2.2's scheduler and ring (log in $(DPP2_MEND)/build.log)"
	@$(call DPP2_BENCH_BUILD,$(DPP2_MEND),$(DPP2_MEND)/cells.v $(filter-out $(DPP2_MEND_FILES),$(DPP2_RTL)) \
	  $(addprefix $(DPP2_MEND)/rtl/,$(notdir $(DPP2_MEND_FILES))) dpp2/tb/iwana_dpp2_tb.sv)
	@echo "$(DPP2_TARGET)-mend-fails: run reserve"
	@$(call DPP2_MEND_RUN,reserve,"the planned triggers give" "gave no event" "register 0011 reads 00000001")
	@echo "$(DPP2_TARGET)-mend-fails: run pretrig0"
	@$(call DPP2_MEND_RUN,pretrig0,"the planned triggers give" "gave no event")
	@echo "$(DPP2_TARGET)-mend-fails: both runs failed before the mend, as they must"

# Lane 1's shaper starts a pass only in a round that deals it a channel. The pins do not show
# this, so a probe bound into the chip follows the rounds of every event in the lanes and
# workload runs. The same probe must fail on a copy of the chip whose lane 1 shaper takes lane
# 0's pass start.
DPP2_IDLE := $(DPP2_BUILD)/lane1-idle
DPP2_IDLE_RUN = for test in lanes workload; do \
	  echo "$(2): run +test=$$test$(if $(DPP2_PLUSARGS), $(DPP2_PLUSARGS))"; \
	  timeout 120 $(1)/obj/bench +verilator+seed+1 +verilator+error+limit+100000 +test=$$test $(DPP2_PLUSARGS) \
	    > $(1)/$$test.log 2>&1; grep "^lane probe:" $(1)/$$test.log || { tail -n 5 $(1)/$$test.log; exit 1; }; done

.PHONY: dpp2-lane1-idle dpp2-lane1-idle-fails
dpp2-lane1-idle:
	@rm -rf $(DPP2_IDLE) && mkdir -p $(DPP2_IDLE)
	@$(call DPP2_CELLS,$(DPP2_IDLE)/cells.v)
	@python3 dpp2/model/lane_probe.py $(DPP2_IDLE)/lane1_probe.sv
	@echo "$(DPP2_TARGET)-lane1-idle: build (log in $(DPP2_IDLE)/build.log)"
	@$(call DPP2_BENCH_BUILD,$(DPP2_IDLE),$(DPP2_IDLE)/cells.v $(DPP2_RTL) dpp2/tb/iwana_dpp2_tb.sv $(DPP2_IDLE)/lane1_probe.sv)
	@$(call DPP2_IDLE_RUN,$(DPP2_IDLE),$(DPP2_TARGET)-lane1-idle)
	@for test in lanes workload; do grep -q "BENCH PASS" $(DPP2_IDLE)/$$test.log && grep -q "LANE PROBE PASS" $(DPP2_IDLE)/$$test.log || \
	  { grep -m 3 "lane probe\|Assertion" $(DPP2_IDLE)/$$test.log; echo "$(DPP2_TARGET)-lane1-idle: FAIL in $$test"; exit 1; }; done
	@echo "$(DPP2_TARGET)-lane1-idle: lane 1 started only in the rounds that dealt it a channel"

dpp2-lane1-idle-fails:
	@rm -rf $(DPP2_IDLE)-fails && mkdir -p $(DPP2_IDLE)-fails
	@$(call DPP2_CELLS,$(DPP2_IDLE)-fails/cells.v)
	@python3 dpp2/model/lane_probe.py $(DPP2_IDLE)-fails/lane1_probe.sv
	@sed 's/^      \.pass_start  (pass_start\[i\]),/      .pass_start  (pass_start[0]),/' dpp2/rtl/iwana_dpp2.sv \
	  > $(DPP2_IDLE)-fails/iwana_dpp2.sv
	@! cmp -s dpp2/rtl/iwana_dpp2.sv $(DPP2_IDLE)-fails/iwana_dpp2.sv
	@echo "$(DPP2_TARGET)-lane1-idle-fails: build with lane 1's shaper on lane 0's pass start (log in $(DPP2_IDLE)-fails/build.log)"
	@$(call DPP2_BENCH_BUILD,$(DPP2_IDLE)-fails,$(DPP2_IDLE)-fails/cells.v $(filter-out dpp2/rtl/iwana_dpp2.sv,$(DPP2_RTL)) \
	  $(DPP2_IDLE)-fails/iwana_dpp2.sv dpp2/tb/iwana_dpp2_tb.sv $(DPP2_IDLE)-fails/lane1_probe.sv)
	@$(call DPP2_IDLE_RUN,$(DPP2_IDLE)-fails,$(DPP2_TARGET)-lane1-idle-fails)
	@for test in lanes workload; do grep -q "LANE PROBE FAIL" $(DPP2_IDLE)-fails/$$test.log || \
	  { echo "$(DPP2_TARGET)-lane1-idle-fails: the probe passed the fault in $$test"; exit 1; }; \
	  grep -m 1 "lane probe: event" $(DPP2_IDLE)-fails/$$test.log; done
	@echo "$(DPP2_TARGET)-lane1-idle-fails: the probe caught lane 1's extra pass starts, as it must"

# The testbench takes the trig_out pulse length as +trig_pulse_cycles (32 when absent, 37 for the
# speed grade). Each grade's trigout run must fail on the other grade's length, on that alone.
DPP2_LENGTH := $(DPP2_BUILD)/trigout-length
ifeq ($(DPP2_GRADE),133)
DPP2_LENGTH_WRONG := 32
DPP2_LENGTH_MESSAGE := "trig_out high from edge [0-9]* to [0-9]* (37 cycles)"
else
DPP2_LENGTH_WRONG := 37
DPP2_LENGTH_MESSAGE := "trig_out high from edge [0-9]* to [0-9]* (32 cycles)"
endif

.PHONY: dpp2-trigout-length-fails
dpp2-trigout-length-fails:
	@rm -rf $(DPP2_LENGTH) && mkdir -p $(DPP2_LENGTH)
	@$(call DPP2_CELLS,$(DPP2_LENGTH)/cells.v)
	@echo "$(DPP2_TARGET)-trigout-length-fails: build the testbench (log in $(DPP2_LENGTH)/build.log)"
	@$(call DPP2_BENCH_BUILD,$(DPP2_LENGTH),$(DPP2_LENGTH)/cells.v $(DPP2_RTL) dpp2/tb/iwana_dpp2_tb.sv)
	@echo "$(DPP2_TARGET)-trigout-length-fails: run trigout with +trig_pulse_cycles=$(DPP2_LENGTH_WRONG)"
	@$(call DPP2_BENCH_EXPECT_FAIL,$(DPP2_LENGTH),trigout,$(filter-out +trig_pulse_cycles=%,$(DPP2_PLUSARGS)) \
	  +trig_pulse_cycles=$(DPP2_LENGTH_WRONG),length-$(DPP2_LENGTH_WRONG),$(DPP2_LENGTH_MESSAGE))
	@fails=$$(grep -c "Assertion failed" $(DPP2_LENGTH)/length-$(DPP2_LENGTH_WRONG).log); \
	  other=$$(grep "Assertion failed" $(DPP2_LENGTH)/length-$(DPP2_LENGTH_WRONG).log | \
	    grep -vc "trig_out high\|trig_out pulses for the triggers\|no trig_out pulse for the trigger"); \
	  echo "$(DPP2_TARGET)-trigout-length-fails: $$fails failures, $$other of them not on the pulse length"; \
	  test $$other -eq 0
	@echo "$(DPP2_TARGET)-trigout-length-fails: the trigout run failed on a $(DPP2_LENGTH_WRONG)-cycle length, as it must"

# The pass and figure lines of 2.0's five runs, which the testbench's pulse-length argument must
# leave as release 2.0 gave them. runs/bench_lines_2_0.txt holds release 2.0's lines, written
# by make dpp2-bench-lines DPP2_BENCH_RUNS=<the release run's bench folder>.
DPP2_BENCH_RUNS ?= $(DPP2_BUILD)/bench/bench
DPP2_BENCH_LINES := runs/bench_lines_2_0.txt
dpp2_bench_lines = for test in workload align resets trigout lanes; do \
	  log="$(1)/run.test=$$test,verilator+error+limit+100000.log"; \
	  test -s "$$log" || { echo "dpp2-bench-release: $$log is missing"; exit 1; }; \
	  grep -E "^(BENCH (PASS|FAIL)|FIGURE )" "$$log" | sed "s/^/$$test: /"; done

.PHONY: dpp2-bench-lines dpp2-bench-release dpp2-bench-release-fails
dpp2-bench-lines:
	@{ echo "# Pass and figure lines of the derivative's five bench runs in release 2.0's sign-off run at 7b70503"; \
	  echo "# Generated by make dpp2-bench-lines from that run's bench folder; do not edit"; \
	  $(call dpp2_bench_lines,$(DPP2_BENCH_RUNS)); } > $(DPP2_BENCH_LINES).new && mv $(DPP2_BENCH_LINES).new $(DPP2_BENCH_LINES)
	@grep -c "^[a-z]*: " $(DPP2_BENCH_LINES)

dpp2-bench-release:
	@test -z "$(DPP2_GRADE)" || { echo "dpp2-bench-release: release 2.0's lines are the derivative's, not the speed grade's"; exit 1; }
	@mkdir -p $(DPP2_BUILD)/bench-release
	@$(call dpp2_bench_lines,$(DPP2_BENCH_RUNS)) > $(DPP2_BUILD)/bench-release/lines.txt
	@grep -v "^#" $(DPP2_BENCH_LINES) | diff - $(DPP2_BUILD)/bench-release/lines.txt || \
	  { echo "dpp2-bench-release: FAIL, the runs in $(DPP2_BENCH_RUNS) differ from release 2.0's"; exit 1; }
	@echo "dpp2-bench-release: $$(wc -l < $(DPP2_BUILD)/bench-release/lines.txt) pass and figure lines of the five runs equal release 2.0's"

# A copy of the runs with one figure changed must fail the comparison
dpp2-bench-release-fails:
	@rm -rf $(DPP2_BUILD)/bench-release-bad && mkdir -p $(DPP2_BUILD)/bench-release-bad
	@cp $(DPP2_BENCH_RUNS)/run.test=*.log $(DPP2_BUILD)/bench-release-bad/
	@sed -i 's/^FIGURE event_cycles \([0-9]*\)/FIGURE event_cycles 1\1/' \
	  "$(DPP2_BUILD)/bench-release-bad/run.test=workload,verilator+error+limit+100000.log"
	$(call must_fail,dpp2-bench-release-fails,$(MAKE) --no-print-directory dpp2-bench-release DPP2_BENCH_RUNS=$(DPP2_BUILD)/bench-release-bad,$(DPP2_BUILD)/bench-release-bad.check,differ from release 2.0's)

# The ring's order of a drop and a release, on ring_ctrl alone: the chip's testbench cannot time a
# release against a pending drop from the pins. The same testbench must fail on a copy of the ring
# whose release does not wait for the drop.
DPP2_RING_DROP := $(DPP2_BUILD)/ring-drop
DPP2_RING_MUTANT := /^  assign release_now /s/ \&\& !drop_req;$$/;/
DPP2_RING_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module ring_drop_tb --Mdir $(1)/obj \
  -o bench -j $(THREADS) $(1)/cells.v rtl/clock_gate.sv $(2) tests/ring_drop_tb.sv \
  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
DPP2_RING_RUN = status=0; timeout 60 $(1)/obj/bench +verilator+seed+1 > $(1)/run.log 2>&1 || status=$$?

.PHONY: dpp2-ring-drop dpp2-ring-drop-fails
dpp2-ring-drop:
	@rm -rf $(DPP2_RING_DROP) && mkdir -p $(DPP2_RING_DROP)
	@$(call DPP2_CELLS,$(DPP2_RING_DROP)/cells.v)
	@echo "$(DPP2_TARGET)-ring-drop: build the ring's testbench (log in $(DPP2_RING_DROP)/build.log)"
	@$(call DPP2_RING_BUILD,$(DPP2_RING_DROP),dpp2/rtl/ring_ctrl.sv)
	@$(call DPP2_RING_RUN,$(DPP2_RING_DROP)); \
	  grep -E "^(ring_drop|RING DROP)" $(DPP2_RING_DROP)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^RING DROP PASS" $(DPP2_RING_DROP)/run.log; then \
	    tail -n 3 $(DPP2_RING_DROP)/run.log; echo "$(DPP2_TARGET)-ring-drop: FAIL, exit status $$status"; exit 1; fi
	@echo "$(DPP2_TARGET)-ring-drop: the ring took every drop ahead of the release"

dpp2-ring-drop-fails:
	@rm -rf $(DPP2_RING_DROP)-fails && mkdir -p $(DPP2_RING_DROP)-fails
	@$(call DPP2_CELLS,$(DPP2_RING_DROP)-fails/cells.v)
	@sed '$(DPP2_RING_MUTANT)' dpp2/rtl/ring_ctrl.sv > $(DPP2_RING_DROP)-fails/ring_ctrl.sv
	@changed=$$(diff dpp2/rtl/ring_ctrl.sv $(DPP2_RING_DROP)-fails/ring_ctrl.sv | sed -n 's/^> *//p'); \
	  test "$$(echo "$$changed" | grep -c .)" -eq 1 || \
	  { echo "$(DPP2_TARGET)-ring-drop-fails: the copy of the ring does not differ by exactly one line"; exit 1; }; \
	  echo "$(DPP2_TARGET)-ring-drop-fails: build on a copy of the ring with '$$changed' (log in $(DPP2_RING_DROP)-fails/build.log)"
	@$(call DPP2_RING_BUILD,$(DPP2_RING_DROP)-fails,$(DPP2_RING_DROP)-fails/ring_ctrl.sv)
	@$(call DPP2_RING_RUN,$(DPP2_RING_DROP)-fails); \
	  if [ $$status -eq 0 ] || grep -q "RING DROP PASS" $(DPP2_RING_DROP)-fails/run.log; then \
	    echo "$(DPP2_TARGET)-ring-drop-fails: the testbench passed a release that does not wait for the drop"; exit 1; fi; \
	  grep -q "^RING DROP FAIL: [0-9]* of" $(DPP2_RING_DROP)-fails/run.log && \
	  grep -q "after the drop: the oldest window has timestamp" $(DPP2_RING_DROP)-fails/run.log || \
	  { tail -n 5 $(DPP2_RING_DROP)-fails/run.log; \
	    echo "$(DPP2_TARGET)-ring-drop-fails: the run failed without the testbench's own message"; exit 1; }
	@grep -m 4 "FAIL" $(DPP2_RING_DROP)-fails/run.log
	@echo "$(DPP2_TARGET)-ring-drop-fails: the testbench caught the release that does not wait for the drop, as it must"
