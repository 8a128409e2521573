# ----------------------------------------------------------------------------
# Makefile: build and layout of the macro-op cache
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build

.PHONY: FORCE

include flow/kit.mk
include flow/moc_bank/config.mk
include flow/flow.mk
include tools/tools.mk

# ============================================================================
# Way bank
# ============================================================================

BANK := $(BUILD)/moc_bank

.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank views-bank ci-place-bank

synth-bank:     $(BANK)/synth.stamp
floorplan-bank: $(BANK)/scan_swap.stamp
place-bank:     $(BANK)/detail_place.stamp $(BANK)/picture.stamp
cts-bank:       $(BANK)/cts.stamp
route-bank:     $(BANK)/finish.stamp
views-bank:     $(BANK)/views.stamp $(BANK)/gds.stamp

# Placement check and equivalence of the stitched netlist
ci-place-bank: $(BANK)/scan_stitch.stamp
	$(call ci_place,moc_bank,scan_stitch)

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean-bank

clean-bank:
	rm -rf $(BANK)
