# Own sign-off checks of the two-lane derivative

DPP2_CHECKS_BUILD := $(DPP2_BUILD)/checks
DPP2_SIGNOFF_OUT ?= build/signoff/$(DPP2)
DPP2_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DPP2_JSON)"))["top"])')
DPP2_SHAPER_VIEWS := build/flow/$(DPP2_SHAPER)
DPP2_CLOCK_PERIOD := $(shell sed -n 's/^create_clock .*-name core_clk .*-period \([0-9.]*\).*/\1/p' $(DPP2_FUNC_SDC))

# Grade settings: the commit at which each grade's sign-off run started, which its latency table
# and read-back name
ifeq ($(DPP2_GRADE),133)
DPP2_SIGNOFF_COMMIT ?= b28a00f
DPP2_ID := 1DA0_0201
DPP2_SHAPER_NETLIST := $(DPP2_SYNTH)/$(DPP2_SHAPER).v
DPP2_SHAPER_SCAN := check-scan-shaper-133
DPP2_PREFIX := dpp2_133
else
DPP2_SIGNOFF_COMMIT ?= b28a00f
DPP2_ID := 1DA0_0200
DPP2_SHAPER_NETLIST := $(SYNTH_DIR)/dpp_shaper.v
DPP2_SHAPER_SCAN := check-scan-shaper
DPP2_PREFIX := dpp2
endif

DPP2_FINAL_NETLIST ?= $(DPP2_SIGNOFF_OUT)/layout/final.v
DPP2_SHAPER_SIGNOFF := $(SIGNOFF_OUT_$(DPP2_SHAPER))
DPP2_FINAL_NETLISTS := $(DPP2_FINAL_NETLIST) $(FINAL_NETLIST_$(DPP2_SHAPER))
DPP2_LANE_NUMBERS := $(shell seq 0 $$(($(DPP2_LANES) - 1)))

.PHONY: dpp2-checks dpp2-checks-fail dpp2-checks-placed dpp2-placed-netlists dpp2-stitched-netlists \
  dpp2-check-scan dpp2-check-scan-placed dpp2-check-scan-fails \
  dpp2-check-control-x dpp2-check-control-x-final dpp2-check-control-x-placed dpp2-check-control-x-fails \
  dpp2-check-flat dpp2-check-flat-placed dpp2-check-flat-fails dpp2-check-current dpp2-check-current-fails \
  dpp2-check-latency dpp2-check-latency-placed dpp2-check-latency-fails dpp2-latency-table dpp2-latency-table-fails \
  dpp2-check-shift-resets-final dpp2-check-shift-resets-placed dpp2-check-shift-resets-fails \
  dpp2-check-clock-current dpp2-check-clock-current-fails

# Every check on the final data, every check's own failing case, and the checks on the placed data
DPP2_CHECKS_FINAL := dpp2-check-scan $(DPP2_SHAPER_SCAN) dpp2-check-control-x dpp2-check-control-x-final dpp2-check-flat \
  dpp2-check-current dpp2-check-clock-current dpp2-check-latency dpp2-check-shift-resets-final
DPP2_CHECKS_FAIL := dpp2-check-scan-fails dpp2-check-control-x-fails dpp2-check-flat-fails dpp2-check-current-fails \
  dpp2-check-clock-current-fails dpp2-check-latency-fails dpp2-latency-table-fails dpp2-check-shift-resets-fails
DPP2_CHECKS_PLACED := dpp2-check-scan-placed dpp2-check-control-x-placed dpp2-check-flat-placed dpp2-check-latency-placed \
  dpp2-check-shift-resets-placed

dpp2-checks:
	$(call checks_all,$(DPP2_CHECKS_FINAL))

dpp2-checks-fail:
	$(call checks_all,$(DPP2_CHECKS_FAIL))

dpp2-checks-placed:
	$(call checks_all,$(DPP2_CHECKS_PLACED))

# Netlists of the placed and stitched layouts, with the grade's shaper views
DPP2_PLACED := $(DPP2_CHECKS_BUILD)/placed
PLACED_LEFS_$(DPP2) := $(filter-out %/dpp_shaper.lef,$(PLACED_LEFS_iwana_dpp)) $(DPP2_SHAPER_VIEWS)/dpp_shaper.lef
PLACED_LIBS_$(DPP2) := $(CHECKS_LIBS_slow) $(DPP2_SHAPER_VIEWS)/dpp_shaper_slow.lib

dpp2-placed-netlists:
	$(call placed_netlist,$(DPP2),$(CHECKS_STAGE),place,spef,$(DPP2_PLACED))
	$(call placed_netlist,$(DPP2_SHAPER),$(CHECKS_STAGE),place,spef,$(DPP2_PLACED))

dpp2-stitched-netlists:
	$(call placed_netlist,$(DPP2),5_stitch,stitch,,$(DPP2_PLACED))
	$(call placed_netlist,$(DPP2_SHAPER),5_stitch,stitch,,$(DPP2_PLACED))

# The shared runs of flat timing, bank latency and shift resets read the grade's functional SDC
# and shaper views
DPP2_GRADE_RUNS := dpp2-check-flat dpp2-check-flat-placed dpp2-check-flat-fails dpp2-check-latency \
  dpp2-check-latency-placed dpp2-check-latency-fails dpp2-check-shift-resets-final dpp2-check-shift-resets-placed \
  dpp2-check-shift-resets-fails
$(DPP2_GRADE_RUNS): FLAT_SDC_func = $(DPP2_FUNC_SDC)
$(DPP2_GRADE_RUNS): SHAPER_VIEW_slow = $(DPP2_SHAPER_VIEWS)/dpp_shaper_slow.lib

# Scan shift through the four top chains, each of which takes in a shaper's chain
DPP2_SCAN_CHAINS ?= build/flow/$(DPP2)/scan_chains.txt
DPP2_STITCHED := $(DPP2_PLACED)/$(DPP2)_stitch.v $(DPP2_PLACED)/$(DPP2_SHAPER)_stitch.v

dpp2-check-scan:
	@$(call scan_run,$(DPP2_FINAL_NETLISTS),$(DPP2_SCAN_CHAINS),$(DPP2_CHECKS_BUILD)/scan,$(DPP2_TOP))

dpp2-check-scan-placed: dpp2-stitched-netlists
	@$(call scan_run,$(DPP2_STITCHED),$(DPP2_SCAN_CHAINS),$(DPP2_CHECKS_BUILD)/scan-placed,$(DPP2_TOP))

# A top-level chain flop turned into a buffer from its scan input shortens chain 1 by one.
# Shaper flops are passed over, since both instances share one netlist.
DPP2_SCAN_BROKEN_FLOP ?= $(shell awk '$$1 == 1 && $$2 >= 1000 && $$3 !~ /\// { print $$3; exit }' $(DPP2_SCAN_CHAINS))
dpp2-check-scan-fails: dpp2-stitched-netlists
	@$(CHECKS_PYTHON) scripts/break_netlist.py $(DPP2_PLACED)/$(DPP2)_stitch.v $(DPP2_CHECKS_BUILD)/scan-broken/$(DPP2).v \
	  --bypass '$(DPP2_SCAN_BROKEN_FLOP)' SCD
	$(call must_fail,dpp2-check-scan-fails,$(call scan_run,$(DPP2_CHECKS_BUILD)/scan-broken/$(DPP2).v $(DPP2_PLACED)/$(DPP2_SHAPER)_stitch.v,$(DPP2_SCAN_CHAINS),$(DPP2_CHECKS_BUILD)/scan-broken,$(DPP2_TOP)),$(DPP2_CHECKS_BUILD)/scan-broken/check.log,chain 1: FAIL)

# Control outputs known after reset, with the derivative's bench and ID.
# The bench is revision 1.1's with the top and the ID changed, written
# into the build folder; each change must hit exactly one line. A grade
# whose core clock differs from 1.1's also changes the bench's period.
DPP2_CONTROL_X_BENCH ?= $(DPP2_CHECKS_BUILD)/control_x_tb.sv
DPP2_CONTROL_X_PERIOD := $(filter-out 8.5106,$(DPP2_CLOCK_PERIOD))
DPP2_CONTROL_X_CHANGES := $(if $(DPP2_CONTROL_X_PERIOD),3,2)
$(DPP2_CHECKS_BUILD)/control_x_tb.sv: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@sed -e "s/^  localparam logic \[31:0\] ID = 32'h1DA0_0101;$$/  localparam logic [31:0] ID = 32'h$(DPP2_ID);/" \
	  -e 's/^  iwana_dpp dut ($$/  $(DPP2_TOP) dut (/' $(ECO_SRC)/tests/control_x_tb.sv > $@.new
	$(if $(DPP2_CONTROL_X_PERIOD),@sed -i 's/^  localparam real CORE_PERIOD = 8.5106;$$/  localparam real CORE_PERIOD = $(DPP2_CONTROL_X_PERIOD);/' $@.new)
	@changed=$$(diff $(ECO_SRC)/tests/control_x_tb.sv $@.new | grep -c '^>'); \
	  if [ "$$changed" != $(DPP2_CONTROL_X_CHANGES) ]; then rm -f $@.new; echo "control_x: $$changed lines of 1.1's bench changed, not $(DPP2_CONTROL_X_CHANGES)"; exit 1; fi
	@mv $@.new $@
DPP2_CONTROL_X_NETLISTS ?= $(DPP2_SYNTH)/$(DPP2).v $(DPP2_SHAPER_NETLIST)
DPP2_CONTROL_X_WORK := $(DPP2_CHECKS_BUILD)/control_x

dpp2-check-control-x: $(DPP2_CONTROL_X_BENCH)
	@status=0; \
	$(call control_x_run,rtl,$(DPP2_RTL),$(DPP2_CONTROL_X_BENCH),$(DPP2_CONTROL_X_WORK)) || status=1; \
	$(call control_x_run,netlist,$(DPP2_CONTROL_X_NETLISTS),$(DPP2_CONTROL_X_BENCH),$(DPP2_CONTROL_X_WORK)) || status=1; \
	exit $$status

dpp2-check-control-x-final: $(DPP2_CONTROL_X_BENCH)
	@$(call control_x_run,final,$(DPP2_FINAL_NETLISTS),$(DPP2_CONTROL_X_BENCH),$(DPP2_CONTROL_X_WORK))

dpp2-check-control-x-placed: dpp2-stitched-netlists $(DPP2_CONTROL_X_BENCH)
	@$(call control_x_run,stitched,$(DPP2_STITCHED),$(DPP2_CONTROL_X_BENCH),$(DPP2_CONTROL_X_WORK))

# An undriven ro_valid pad input must show as an unknown output
dpp2-check-control-x-fails: $(DPP2_CONTROL_X_BENCH)
	@$(CHECKS_PYTHON) scripts/break_netlist.py $(firstword $(DPP2_CONTROL_X_NETLISTS)) \
	  $(DPP2_CONTROL_X_WORK)/broken.v --tie u_pad_north_ro_valid.u_cell c2p z
	$(call must_fail,dpp2-check-control-x-fails,$(call control_x_run,broken,$(DPP2_CONTROL_X_WORK)/broken.v $(wordlist 2,9,$(DPP2_CONTROL_X_NETLISTS)),$(DPP2_CONTROL_X_BENCH),$(DPP2_CONTROL_X_WORK)),$(DPP2_CONTROL_X_WORK)/broken.check,[1-9][0-9]* with an unknown output)

# Flat timing with the shaper's netlist and SPEF in both lanes
DPP2_FLAT_PLACED := $(DPP2_PLACED)/$(DPP2)_place.v $(DPP2_PLACED)/$(DPP2_SHAPER)_place.v

dpp2-check-flat:
	@$(call flat_run,$(DPP2_FINAL_NETLISTS),$(DPP2_SIGNOFF_OUT)/parasitics/CORNER.spef,$(DPP2_SHAPER_SIGNOFF)/parasitics/CORNER.spef,propagated,extracted,,$(FLAT_MODES),$(FLAT_CORNERS),$(DPP2_CHECKS_BUILD)/flat,$(DPP2_TOP))

dpp2-check-flat-placed: dpp2-placed-netlists
	@$(call flat_run,$(DPP2_FLAT_PLACED),$(DPP2_PLACED)/$(DPP2)_place.spef,$(DPP2_PLACED)/$(DPP2_SHAPER)_place.spef,$(CHECKS_CLOCKS),estimated,,$(FLAT_MODES),$(FLAT_CORNERS),$(DPP2_CHECKS_BUILD)/flat-placed,$(DPP2_TOP))

# A core clock of 4 ns must leave negative setup slack, with its paths named
dpp2-check-flat-fails: dpp2-placed-netlists
	$(call must_fail,dpp2-check-flat-fails,$(call flat_run,$(DPP2_FLAT_PLACED),$(DPP2_PLACED)/$(DPP2)_place.spef,$(DPP2_PLACED)/$(DPP2_SHAPER)_place.spef,ideal,estimated,tests/cases/checks/flat_fast_clock.sdc,func,slow,$(DPP2_CHECKS_BUILD)/flat-fails,$(DPP2_TOP)),$(DPP2_CHECKS_BUILD)/flat-fails/check.log,FAIL func slow setup path)

# Current density of the derivative's static drop run
DPP2_CELL_LEFS := $(filter-out $(CHECKS_TECH_LEF),$(PLACED_LEFS_$(DPP2)))
dpp2-check-current:
	@$(call current_run,$(DPP2_SIGNOFF_OUT)/ir,$(DPP2_SIGNOFF_OUT)/layout/final.def,$(DPP2_CELL_LEFS))

# The same run with every current a hundred times larger must break a limit
DPP2_CURRENT_SCALED := $(DPP2_CHECKS_BUILD)/current/scaled
dpp2-check-current-fails:
	@rm -rf $(DPP2_CURRENT_SCALED) && mkdir -p $(DPP2_CURRENT_SCALED)
	@for file in $(DPP2_SIGNOFF_OUT)/ir/*.current.csv; do \
	  test -s $$file || { echo "dpp2-check-current-fails: no $(DPP2_SIGNOFF_OUT)/ir/*.current.csv"; exit 1; }; \
	  awk 'BEGIN { FS = OFS = "," } NR > 1 { $$NF = $$NF * 100 } { print }' $$file > $(DPP2_CURRENT_SCALED)/$$(basename $$file); \
	done
	$(call must_fail,dpp2-check-current-fails,$(call current_run,$(DPP2_CURRENT_SCALED),$(DPP2_SIGNOFF_OUT)/layout/final.def,$(DPP2_CELL_LEFS)),$(DPP2_CHECKS_BUILD)/current/scaled.check,FAIL [0-9.]+ mA of)

# Current density of the clock nets at the fast corner, where the supply is
# highest, at the core clock's period in the grade's SDC
DPP2_CLOCK_DEF ?= $(DPP2_SIGNOFF_OUT)/layout/final.def
DPP2_CLOCK_SPEF ?= $(DPP2_SIGNOFF_OUT)/parasitics/$(CHECKS_SPEF_fast).spef
clock_current_run = $(CHECKS_PYTHON) scripts/clock_current.py --def $(1) --spef $(2) --tech-lef $(CHECKS_TECH_LEF) \
  $(foreach lib,$(CHECKS_LIBS_fast) $(DPP2_SHAPER_VIEWS)/dpp_shaper_fast.lib,--liberty $(lib)) \
  --period $(DPP2_CLOCK_PERIOD) --voltage 1.32

dpp2-check-clock-current:
	@mkdir -p $(DPP2_CHECKS_BUILD)/clock-current
	@$(call clock_current_run,$(DPP2_CLOCK_DEF),$(DPP2_CLOCK_SPEF)) > $(DPP2_CHECKS_BUILD)/clock-current/check.log 2>&1; \
	  status=$$?; cat $(DPP2_CHECKS_BUILD)/clock-current/check.log; exit $$status

# The same nets with fifty times the capacitance must break a limit
DPP2_CLOCK_SCALED := $(DPP2_CHECKS_BUILD)/clock-current/scaled.spef
dpp2-check-clock-current-fails:
	@mkdir -p $(DPP2_CHECKS_BUILD)/clock-current
	@test -s $(DPP2_CLOCK_SPEF) || { echo "dpp2-check-clock-current-fails: $(DPP2_CLOCK_SPEF) is missing"; exit 1; }
	@awk '$$1 == "*D_NET" { $$3 = $$3 * 50 } { print }' $(DPP2_CLOCK_SPEF) > $(DPP2_CLOCK_SCALED)
	$(call must_fail,dpp2-check-clock-current-fails,$(call clock_current_run,$(DPP2_CLOCK_DEF),$(DPP2_CLOCK_SCALED)),$(DPP2_CHECKS_BUILD)/clock-current/scaled.check,FAIL [0-9.]+ mA of)

# Bank read latency of both lanes at the slow corner
DPP2_LATENCY_SPEF ?= $(DPP2_SIGNOFF_OUT)/parasitics/$(CHECKS_SPEF_slow).spef
dpp2_latency_run = LATENCY_TOP=$(DPP2_TOP) LATENCY_LANES="$(DPP2_LANE_NUMBERS)" $(call latency_run,$(1),$(2),$(3),$(4))

dpp2-check-latency:
	@mkdir -p $(DPP2_CHECKS_BUILD)/latency
	@$(call dpp2_latency_run,$(DPP2_FINAL_NETLIST),$(DPP2_LATENCY_SPEF),propagated,$(DPP2_CHECKS_BUILD)/latency/latency.log)

dpp2-check-latency-placed: dpp2-placed-netlists
	@mkdir -p $(DPP2_CHECKS_BUILD)/latency-placed
	@$(call dpp2_latency_run,$(DPP2_PLACED)/$(DPP2)_place.v,$(DPP2_PLACED)/$(DPP2)_place.spef,$(CHECKS_CLOCKS),$(DPP2_CHECKS_BUILD)/latency-placed/latency.log)

# A lane-1 transport register of bank 3 turned into a buffer skips a stage of that lane alone
DPP2_LATENCY_BROKEN ?= g_lane[1].u_lane.transport_q[89]$$_DFF_PN0_
dpp2-check-latency-fails: dpp2-placed-netlists
	@$(CHECKS_PYTHON) scripts/break_netlist.py $(DPP2_PLACED)/$(DPP2)_place.v $(DPP2_CHECKS_BUILD)/latency-broken/$(DPP2).v \
	  --bypass '$(DPP2_LATENCY_BROKEN)' D
	$(call must_fail,dpp2-check-latency-fails,$(call dpp2_latency_run,$(DPP2_CHECKS_BUILD)/latency-broken/$(DPP2).v,$(DPP2_PLACED)/$(DPP2)_place.spef,ideal,$(DPP2_CHECKS_BUILD)/latency-broken/latency.log),$(DPP2_CHECKS_BUILD)/latency-broken/check.log,lane 1 u_bank3: FAIL)

# Latency table of both lanes from the check's log; a log that lacks a bank of lane 1 must stop it.
# The grade's table is written only once its sign-off commit is set, so that it names its run.
DPP2_LATENCY_TABLE ?= doc/bank_latency_table_$(DPP2_PREFIX).rst
DPP2_LATENCY_RUN ?= sign-off run of $(DPP2) at commit $(DPP2_SIGNOFF_COMMIT)
dpp2_latency_table_run = $(CHECKS_PYTHON) scripts/latency_table.py $(1) --lanes $(DPP2_LANES) --run "$(DPP2_LATENCY_RUN)" \
  --check "make $(DPP2_PREFIX)-check-latency" --target "make $(DPP2_PREFIX)-latency-table" --out $(2)

dpp2-latency-table:
	$(if $(filter unknown,$(DPP2_SIGNOFF_COMMIT)),@echo "$(DPP2_PREFIX)-latency-table: set DPP2_SIGNOFF_COMMIT to the commit of the sign-off run in $(DPP2_SIGNOFF_OUT)"; exit 1)
	@$(call dpp2_latency_table_run,$(DPP2_CHECKS_BUILD)/latency/latency.log,$(DPP2_LATENCY_TABLE))

dpp2-latency-table-fails:
	@mkdir -p $(DPP2_CHECKS_BUILD)/latency-table
	@test -s $(DPP2_CHECKS_BUILD)/latency/latency.log || { echo "dpp2-latency-table-fails: run make $(DPP2_PREFIX)-check-latency first"; exit 1; }
	@grep -v "lane 1 u_bank5" $(DPP2_CHECKS_BUILD)/latency/latency.log > $(DPP2_CHECKS_BUILD)/latency-table/no_bank5.log
	$(call must_fail,dpp2-latency-table-fails,$(call dpp2_latency_table_run,$(DPP2_CHECKS_BUILD)/latency-table/no_bank5.log,$(DPP2_CHECKS_BUILD)/latency-table/table.rst),$(DPP2_CHECKS_BUILD)/latency-table/check.log,lane 1 bank 5 is missing)

# SPI resets in shift mode; with test_mode at 0 the check must fail
dpp2-check-shift-resets-final:
	@export SHIFT_TOP=$(DPP2_TOP); $(call shift_resets_run,$(DPP2_FINAL_NETLIST),1,$(DPP2_CHECKS_BUILD)/shift_resets/final.log)

dpp2-check-shift-resets-placed: dpp2-placed-netlists
	@export SHIFT_TOP=$(DPP2_TOP); $(call shift_resets_run,$(DPP2_PLACED)/$(DPP2)_place.v,1,$(DPP2_CHECKS_BUILD)/shift_resets/placed.log)

dpp2-check-shift-resets-fails:
	$(call must_fail,dpp2-check-shift-resets-fails,export SHIFT_TOP=$(DPP2_TOP); $(call shift_resets_run,$(DPP2_SYNTH)/$(DPP2).v,0,$(DPP2_CHECKS_BUILD)/shift_resets/functional.log),$(DPP2_CHECKS_BUILD)/shift_resets/functional.check,FAIL the SPI resets depend on the blocking latch)

# Clock trees and worst paths of the derivative's signed-off layout, one
# mode and corner a session, as for 1.0's records; the trig_out register,
# which sign-off lists as clocked apart, is recorded on its own
SIGNOFF_OUT_$(DPP2) ?= $(DPP2_SIGNOFF_OUT)
RECORDS_LAYOUT_$(DPP2) ?= build/flow/$(DPP2)/9_final.def
RECORDS_SDC_$(DPP2)_func ?= $(DPP2_FUNC_SDC)
RECORDS_SDC_$(DPP2)_shift ?= $(FLAT_SDC_shift)
RECORDS_OFFSETS_$(DPP2) := u_hits.trig_out$$_DFF_PN0_
# The speed grade's bank branches: each memory leads its read-data registers
# by one buffer on purpose, so their sinks are recorded per branch and the
# tree's own spread is given without them as well
ifeq ($(DPP2_GRADE),133)
RECORDS_BRANCHES_$(DPP2) := bank_clock_?_buffer
endif
DPP2_TREES := $(DPP2_BUILD)/trees
DPP2_TREES_SESSIONS := $(DPP2)-func-slow $(DPP2)-func-fast $(DPP2)-shift-slow $(DPP2)-shift-fast

.PHONY: dpp2-trees
dpp2-trees:
	@$(foreach session,$(DPP2_TREES_SESSIONS),echo "trees: $(session)" && \
	  ( $(call records_session,$(DPP2),$(word 2,$(subst -, ,$(session))),$(word 3,$(subst -, ,$(session))),$(DPP2_TREES)/$(session).tsv,$(call final_spef,$(DPP2),$(word 3,$(subst -, ,$(session))))) ) && ) true
	@awk -F'\t' '$$1 == "clock" && $$2 == "core_clk" || $$1 == "offset" || $$1 == "balanced" { print FILENAME ": " $$0 }' $(DPP2_TREES)/*.tsv

# Core clock spread of the grade in three figures, from the func records at
# both corners: the tree's own sinks, each bank branch's lead, and all sinks
DPP2_SPREAD := $(DPP2_BUILD)/tree-spread
DPP2_SPREAD_TABLE ?= runs/clock_spread_$(DPP2_GRADE).rst
DPP2_SPREAD_RUN ?= sign-off run at commit $(DPP2_SIGNOFF_COMMIT)
clock_spread_run = $(CHECKS_PYTHON) scripts/clock_spread.py --slow $(1)/$(DPP2)-func-slow.tsv \
  --fast $(1)/$(DPP2)-func-fast.tsv --run "$(DPP2_SPREAD_RUN)" --records "make $(DPP2_PREFIX)-trees" \
  --target "make $(DPP2_PREFIX)-tree-spread" --out $(2)

.PHONY: dpp2-tree-spread dpp2-tree-spread-fails
dpp2-tree-spread:
	$(if $(RECORDS_BRANCHES_$(DPP2)),,@echo "$(DPP2_PREFIX)-tree-spread: $(DPP2) has no bank branches"; exit 1)
	@$(call clock_spread_run,$(DPP2_TREES),$(DPP2_SPREAD_TABLE))

# Records without their branch lines must stop the table, and a branch
# pattern that matches no instance must stop the session
dpp2-tree-spread-fails: RECORDS_BRANCHES_$(DPP2) = bank_branch_?_buffer
dpp2-tree-spread-fails:
	@mkdir -p $(DPP2_SPREAD)/no-branches
	@for corner in slow fast; do \
	  test -s $(DPP2_TREES)/$(DPP2)-func-$$corner.tsv || { echo "$(DPP2_PREFIX)-tree-spread-fails: run make $(DPP2_PREFIX)-trees first"; exit 1; }; \
	  grep -v "^branch	" $(DPP2_TREES)/$(DPP2)-func-$$corner.tsv > $(DPP2_SPREAD)/no-branches/$(DPP2)-func-$$corner.tsv; \
	done
	$(call must_fail,dpp2-tree-spread-fails branches,$(call clock_spread_run,$(DPP2_SPREAD)/no-branches,$(DPP2_SPREAD)/no-branches/table.rst),$(DPP2_SPREAD)/no-branches.check,no branch lines)
	$(call must_fail,dpp2-tree-spread-fails pattern,$(call records_session,$(DPP2),func,slow,$(DPP2_SPREAD)/pattern/$(DPP2)-func-slow.tsv,$(call final_spef,$(DPP2),slow)),$(DPP2_SPREAD)/pattern.check,branch pattern bank_branch_.*_buffer matches no instance)

# The same figures for each clock-tree trial, from its own layout and sign-off parasitics
DPP2_SPREAD_TRIALS := $(DPP2_BUILD)/trial-spread
dpp2_spread_trial = $(MAKE) --no-print-directory dpp2-trees DPP2_GRADE=$(DPP2_GRADE) DPP2_TREES=$(DPP2_SPREAD_TRIALS)/$(1) \
  RECORDS_LAYOUT_$(DPP2)=$(DPP2_TRIALS)/$(1)/build/flow/$(DPP2)/9_final.def \
  SIGNOFF_OUT_$(DPP2)=$(DPP2_TRIALS)/$(1)/build/signoff-trial DPP2_TREES_SESSIONS="$(DPP2)-func-slow $(DPP2)-func-fast" \
  > $(DPP2_SPREAD_TRIALS)/$(1).log 2>&1 || { tail -n 5 $(DPP2_SPREAD_TRIALS)/$(1).log; exit 1; }; \
  $(call clock_spread_run,$(DPP2_SPREAD_TRIALS)/$(1),$(DPP2_SPREAD_TRIALS)/$(1).rst) | sed 's/^tree-spread:/$(1):/' | grep -v wrote

.PHONY: dpp2-tree-spread-trials
dpp2-tree-spread-trials:
	$(if $(RECORDS_BRANCHES_$(DPP2)),,@echo "$(DPP2_PREFIX)-tree-spread-trials: $(DPP2) has no bank branches"; exit 1)
	@mkdir -p $(DPP2_SPREAD_TRIALS)
	@$(foreach trial,$(DPP2_TREE_TRIALS),$(call dpp2_spread_trial,$(trial)) && ) true
