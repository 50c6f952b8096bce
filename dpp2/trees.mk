# Clock-tree geometry of the derivative

# The clock gates' distances from their flip-flops, in the placed layout, in release 2.0's and in
# the largest buffer's, and the clock wires' resistance and capacitance per um in release 2.0's
# layout and the other trees' trials, all on the same placement. Each SPEF is read with the DEF
# that sign-off extracted it from. Release 2.0's comes from a parasitics run of its own, so that
# a later sign-off run of the derivative does not move the table.
TREE_GEOMETRY_BUILD ?= build/dpp2/tree-geometry
TREE_GEOMETRY_TABLE ?= runs/clock_tree_geometry.rst
TREE_GEOMETRY_FLOW ?= build/flow/iwana_dpp2
TREE_GEOMETRY_SIGNOFF ?= $(TREE_GEOMETRY_BUILD)/signoff
TREE_GEOMETRY_TRIALS ?= build/dpp2/trials
TREE_GEOMETRY_OTHERS ?= largest mixed large_rule largest_high
TREE_GEOMETRY_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
TREE_GEOMETRY_CORNER ?= slow_1p08V_125C

TREE_GEOMETRY_RUNS ?= release 2.0 and of the trials at commits $(shell for trial in $(TREE_GEOMETRY_OTHERS); do \
  git -C $(TREE_GEOMETRY_TRIALS)/$$trial/repo rev-parse --short HEAD 2>/dev/null; done | sort -u | paste -sd ' ' | sed 's/ \([^ ]*\)$$/ and \1/')
tree_geometry_trial = $(TREE_GEOMETRY_TRIALS)/$(1)/build/signoff-trial
tree_geometry_label = $(subst ~, ,$(call dpp2_tree_label,$(1)))

# Placed DEF, then the SPEF of release 2.0's tree, then the output
tree_geometry_run = $(CHECKS_PYTHON) scripts/tree_geometry.py $(foreach lef,$(TREE_GEOMETRY_LEFS),--lef $(lef)) \
  --gates "placed" $(1) \
  --gates "routed, $(call tree_geometry_label,chosen)" $(TREE_GEOMETRY_FLOW)/9_final.def \
  --gates "routed, $(call tree_geometry_label,largest)" $(TREE_GEOMETRY_TRIALS)/largest/build/flow/iwana_dpp2/9_final.def \
  --wires "$(call tree_geometry_label,chosen)" $(TREE_GEOMETRY_SIGNOFF)/layout/final.def $(2) \
  $(foreach trial,$(TREE_GEOMETRY_OTHERS),--wires "$(call tree_geometry_label,$(trial))" \
    $(call tree_geometry_trial,$(trial))/layout/final.def $(call tree_geometry_trial,$(trial))/parasitics/$(TREE_GEOMETRY_CORNER).spef) \
  --runs "$(TREE_GEOMETRY_RUNS)" --command "make dpp2-tree-geometry" --title "Clock-tree geometry of the derivative" --out $(3)

TREE_GEOMETRY_PLACED := $(TREE_GEOMETRY_FLOW)/4_place.def
TREE_GEOMETRY_SPEF := $(TREE_GEOMETRY_SIGNOFF)/parasitics/$(TREE_GEOMETRY_CORNER).spef

.PHONY: dpp2-tree-geometry dpp2-tree-geometry-fails

# Extract release 2.0's layout as sign-off does, into this build folder alone
# The layout is not a prerequisite, so that the table never starts a new layout. Remove the
# folder to extract again after one.
$(TREE_GEOMETRY_BUILD)/signoff/parasitics/$(TREE_GEOMETRY_CORNER).spef:
	@test -s $(TREE_GEOMETRY_FLOW)/9_final.def || { echo "dpp2-tree-geometry: $(TREE_GEOMETRY_FLOW)/9_final.def is missing"; exit 1; }
	$(SIGNOFF) run signoff/iwana_dpp2.toml --only parasitics --out $(TREE_GEOMETRY_BUILD)/signoff -j $(THREADS)

dpp2-tree-geometry: $(TREE_GEOMETRY_SPEF)
	@mkdir -p $(TREE_GEOMETRY_BUILD)
	@$(call tree_geometry_run,$(TREE_GEOMETRY_PLACED),$(TREE_GEOMETRY_SPEF),$(TREE_GEOMETRY_TABLE)) \
	  > $(TREE_GEOMETRY_BUILD)/geometry.log 2>&1; status=$$?; cat $(TREE_GEOMETRY_BUILD)/geometry.log; exit $$status

# A placed DEF cut off inside its nets and a SPEF cut off before most of its nets must each stop it
TREE_GEOMETRY_BAD := $(TREE_GEOMETRY_BUILD)/bad

dpp2-tree-geometry-fails: $(TREE_GEOMETRY_SPEF)
	@mkdir -p $(TREE_GEOMETRY_BAD)
	@test -s $(TREE_GEOMETRY_PLACED) || { echo "dpp2-tree-geometry-fails: $(TREE_GEOMETRY_PLACED) is missing"; exit 1; }
	@test -s $(TREE_GEOMETRY_SPEF) || { echo "dpp2-tree-geometry-fails: $(TREE_GEOMETRY_SPEF) is missing"; exit 1; }
	@sed '/^END NETS/,$$d' $(TREE_GEOMETRY_PLACED) > $(TREE_GEOMETRY_BAD)/cut_nets.def
	$(call must_fail,dpp2-tree-geometry-fails cut DEF,$(call tree_geometry_run,$(TREE_GEOMETRY_BAD)/cut_nets.def,$(TREE_GEOMETRY_SPEF),$(TREE_GEOMETRY_BAD)/cut_def.rst),$(TREE_GEOMETRY_BAD)/cut_def.check,ends before 'END NETS')
	@awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' $(TREE_GEOMETRY_SPEF) > $(TREE_GEOMETRY_BAD)/cut.spef
	$(call must_fail,dpp2-tree-geometry-fails cut SPEF,$(call tree_geometry_run,$(TREE_GEOMETRY_PLACED),$(TREE_GEOMETRY_BAD)/cut.spef,$(TREE_GEOMETRY_BAD)/cut_spef.rst),$(TREE_GEOMETRY_BAD)/cut_spef.check,clock nets have no parasitics)
