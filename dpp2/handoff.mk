# Hand-off views of the derivative, release 2.0

# The SDC files must equal release 1.0's, so that the board budgets do, and
# every lead must keep the pad that it has in revision 1.1
DPP2_BUDGETS_COMMIT := 1acadbd
DPP2_HANDOFF_DIR := build/handoff-dpp2

DPP2_HANDOFF := HANDOFF_TOP=$(DPP2) HANDOFF_DIR=$(DPP2_HANDOFF_DIR) HANDOFF_CHECK_DIR=$(DPP2_HANDOFF_DIR)_check \
  SIGNOFF_OUT_$(DPP2)=$(DPP2_SIGNOFF_OUT) SIGNOFF_COMMIT=$(DPP2_SIGNOFF_COMMIT) HANDOFF_TARGET=dpp2-handoff \
  HANDOFF_LANES=$(DPP2_LANES) HANDOFF_BANK_NOTES=$(DPP2_LATENCY_TABLE) HANDOFF_SDC_REFERENCE=$(DPP2_BUDGETS_COMMIT) \
  HANDOFF_PADS_REFERENCE=doc/handoff_readback_1_1.rst HANDOFF_READBACK=doc/handoff_readback_2_0.rst \
  HANDOFF_READBACK_OPTIONS=--hashes

.PHONY: dpp2-handoff dpp2-handoff-check dpp2-handoff-check-fails
dpp2-handoff:
	$(MAKE) --no-print-directory handoff $(DPP2_HANDOFF)

dpp2-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(DPP2_HANDOFF)

dpp2-handoff-check-fails:
	$(MAKE) --no-print-directory handoff-check-fails $(DPP2_HANDOFF)
