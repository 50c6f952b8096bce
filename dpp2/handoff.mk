# Hand-off views of the derivative, release 2.0, and of its speed grade

DPP2_BUDGETS_COMMIT := 1acadbd

# Release 2.0: the SDC files must equal release 1.0's, so that the board
# budgets do, and every lead must keep the pad that it has in revision 1.1.
# The speed grade hands off its own SDC, which must equal the committed file
# that its sign-off run read, and every lead must keep the pad that it has in
# release 2.0 unless its pad cell changed, which the read-back then names.
ifeq ($(DPP2_GRADE),133)
DPP2_HANDOFF_NAME := dpp2_133
DPP2_HANDOFF_GRADE := HANDOFF_CORE_PERIOD=7.5 HANDOFF_ASYNC_BOUND=7.0 \
  HANDOFF_BROKEN_PERIOD=6.0 HANDOFF_SDC_REFERENCE=$(DPP2_SIGNOFF_COMMIT) \
  HANDOFF_PADS_REFERENCE=doc/handoff_readback_2_0.rst HANDOFF_PADS_CELL_CHANGES=1 \
  HANDOFF_READBACK=doc/handoff_readback_2_1.rst HANDOFF_READBACK_OPTIONS="--hashes --clocks"
else
DPP2_HANDOFF_NAME := dpp2
DPP2_HANDOFF_GRADE := HANDOFF_SDC_REFERENCE=$(DPP2_BUDGETS_COMMIT) HANDOFF_PADS_REFERENCE=doc/handoff_readback_1_1.rst \
  HANDOFF_READBACK=doc/handoff_readback_2_0.rst HANDOFF_READBACK_OPTIONS=--hashes
endif
DPP2_HANDOFF_DIR := build/handoff-$(DPP2_HANDOFF_NAME)
DPP2_HANDOFF_MODULE := $(shell python3 -c 'import json; print(json.load(open("$(DPP2_JSON)"))["top"])')
DPP2_SHAPER_SIGNOFF_OUT := $(or $(SIGNOFF_OUT_$(DPP2_SHAPER)),build/signoff/$(DPP2_SHAPER))

DPP2_HANDOFF := HANDOFF_TOP=$(DPP2) HANDOFF_MODULE=$(DPP2_HANDOFF_MODULE) HANDOFF_SHAPER=$(DPP2_SHAPER) \
  HANDOFF_SDC_func=$(DPP2_FUNC_SDC) \
  HANDOFF_DIR=$(DPP2_HANDOFF_DIR) HANDOFF_CHECK_DIR=$(DPP2_HANDOFF_DIR)_check \
  SIGNOFF_OUT_$(DPP2)=$(DPP2_SIGNOFF_OUT) SIGNOFF_OUT_$(DPP2_SHAPER)=$(DPP2_SHAPER_SIGNOFF_OUT) \
  SIGNOFF_COMMIT=$(DPP2_SIGNOFF_COMMIT) HANDOFF_TARGET=$(DPP2_HANDOFF_NAME)-handoff \
  HANDOFF_LANES=$(DPP2_LANES) HANDOFF_BANK_NOTES=$(DPP2_LATENCY_TABLE) $(DPP2_HANDOFF_GRADE)

.PHONY: dpp2-handoff dpp2-handoff-check dpp2-handoff-check-fails
dpp2-handoff:
	$(MAKE) --no-print-directory handoff $(DPP2_HANDOFF)

dpp2-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(DPP2_HANDOFF)

dpp2-handoff-check-fails:
	$(MAKE) --no-print-directory handoff-check-fails $(DPP2_HANDOFF)
