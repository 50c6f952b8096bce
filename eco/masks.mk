# Mask comparison of two chip GDS files

PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_SCRIPTS := flow/iwana_dpp

MASKS_BEFORE ?=
MASKS_AFTER ?= build/flow/iwana_dpp/final.gds
MASKS_TOP ?= iwana_dpp
MASKS_KEEP ?= Activ,GatPoly,Cont,NWell,nBuLay,PWell,pSD,nSD,SalBlock,ThickGateOx
MASKS_REPORT ?= build/eco1/masks/report.rst
MASKS_THREADS ?= 4

masks_run = $(PYTHON) $(MASKS_SCRIPTS)/compare_masks.py --before $(1) --after $(2) --top $(MASKS_TOP) \
  $(if $(3),--keep $(3)) --report $(4) --threads $(MASKS_THREADS)

eco-masks:
	@test -n "$(MASKS_BEFORE)" || { echo "eco-masks: set MASKS_BEFORE to the GDS of the earlier release"; exit 2; }
	$(call masks_run,$(MASKS_BEFORE),$(MASKS_AFTER),$(MASKS_KEEP),$(MASKS_REPORT))

# A planted copy of the GDS must fail on its added Metal5 rectangle and list
# its removed Metal2 fill tile. The renamed TopMetal2 label must show as a
# label change only, since labels are not printed.
MASKS_FAILS_DIR ?= build/eco1/masks-fails
MASKS_FAILS_LOG := $(MASKS_FAILS_DIR)/compare.log

eco-masks-fails:
	@rm -rf $(MASKS_FAILS_DIR) && mkdir -p $(MASKS_FAILS_DIR)
	$(PYTHON) $(MASKS_SCRIPTS)/break_masks.py $(MASKS_AFTER) $(MASKS_FAILS_DIR)/planted.gds --top $(MASKS_TOP) \
	  --add 67/0 --remove 10/22 --relabel 134/25
	@{ $(call masks_run,$(MASKS_AFTER),$(MASKS_FAILS_DIR)/planted.gds,Metal5,$(MASKS_FAILS_DIR)/report.rst) 2>&1; \
	  echo $$? > $(MASKS_FAILS_DIR)/status; } | tee $(MASKS_FAILS_LOG) | grep -v " 0 polygons ("; \
	status=$$(cat $(MASKS_FAILS_DIR)/status); \
	test "$$status" = 1 || { echo "eco-masks-fails: the comparison exited with '$$status', not 1"; exit 1; }; \
	grep -q "^masks: FAIL kept mask Metal5 has changed: 67/0 " $(MASKS_FAILS_LOG) || \
	  { echo "eco-masks-fails: no FAIL line for Metal5"; exit 1; }; \
	grep -q "^masks changed: Metal2, Metal5$$" $(MASKS_FAILS_LOG) || \
	  { echo "eco-masks-fails: the changed masks are not exactly Metal2 and Metal5"; exit 1; }; \
	grep -q "^Masks changed: Metal2, Metal5\.$$" $(MASKS_FAILS_DIR)/report.rst || \
	  { echo "eco-masks-fails: the report does not list Metal2 and Metal5 as changed"; exit 1; }; \
	grep -q "^masks: other pairs changed: TopMetal2.text (134/25)$$" $(MASKS_FAILS_LOG) || \
	  { echo "eco-masks-fails: the renamed TopMetal2 label was not found"; exit 1; }
	@echo "eco-masks-fails: the comparison failed the planted copy on Metal5, as it must"

.PHONY: eco-masks eco-masks-fails
