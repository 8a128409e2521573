# ----------------------------------------------------------------------------
# Makefile: build and layout of the macro-op cache
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build

.PHONY: FORCE

include flow/kit.mk
include flow/moc_bank/config.mk
include flow/kunzite_moc/config.mk
include flow/flow.mk
include tools/tools.mk
include eco/eco.mk
include flow/eco.mk
include flow/spare.mk
include flow/r2.mk
include flow/g1.mk
include flow/k8.mk
include checks/checks.mk
include checks/handoff.mk
include flow/views.mk
include checks/eco.mk
include checks/masks.mk
include checks/spare.mk
include checks/r2.mk
include model/model.mk
include tb/tb.mk
include tb/k8.mk
include checks/port_compare.mk
include checks/g1.mk
include checks/k8.mk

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
# Top, revisions A and B
# ============================================================================

TOP_A := $(BUILD)/kunzite_moc_a
TOP_B := $(BUILD)/kunzite_moc_b

.PHONY: synth-top place-top-a place-top-b cts-top-a cts-top-b route-top-a route-top-b \
        gds-top-a gds-top-b

synth-top:   $(TOP_A)/synth.stamp $(TOP_B)/synth.stamp
place-top-a: $(TOP_A)/detail_place.stamp $(TOP_A)/picture.stamp
place-top-b: $(TOP_B)/detail_place.stamp $(TOP_B)/picture.stamp
cts-top-a:   $(TOP_A)/cts.stamp
cts-top-b:   $(TOP_B)/cts.stamp
route-top-a: $(TOP_A)/finish.stamp $(TOP_A)/picture_finish.stamp
route-top-b: $(TOP_B)/finish.stamp $(TOP_B)/picture_finish.stamp
gds-top-a:   $(TOP_A)/gds.stamp
gds-top-b:   $(TOP_B)/gds.stamp

# ============================================================================
# Continuous integration
# ============================================================================

CI_OUT := $(BUILD)/ci
LEVELS := moc_bank kunzite_moc_a kunzite_moc_b

# signoff_ci LEVEL, GROUPS, NAME, EXTRA: a verdict of FAIL or ERROR stops the build
signoff_ci = signoff run signoff/$(1).toml --only $(2) --out $(CI_OUT)/$(3) $(4)

.PHONY: ci ci-function ci-early $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))

CI_MAIN := ci-function ci-place-bank check-floorplan-bank ci-early check-cases check-cases-liberty \
           check-cases-handoff ci-eco check-cases-eco ci-eco2 check-cases-spare check-cases-masks
CI_R2   := ci-function-r2 ci-place-bank-r2 ci-floorplan-bank-r2 ci-early-r2 check-cases-r2
CI_G1   := ci-function-1g ci-place-bank-1g ci-floorplan-bank-1g ci-early-1g check-cases-1g
CI_K8   := ci-function-8k ci-place-bank-8k ci-floorplan-bank-8k ci-early-8k check-cases-8k

# Releases 1.0 to 1.2, release 2.0, the 1 GHz grade and release 4.0 share
# no build folder, so the four lists run side by side, each in its own
# order. The sources of the grade and of release 4.0 are made first, since
# they copy release 2.0's.
.PHONY: ci-main ci-r2 ci-g1 ci-k8

ci: r2-source g1-source k8-source
	$(MAKE) -j4 --output-sync=recurse ci-main ci-r2 ci-g1 ci-k8

ci-main:
	$(MAKE) -j1 $(CI_MAIN)

ci-r2:
	$(MAKE) -j1 $(CI_R2)

ci-g1:
	$(MAKE) -j1 $(CI_G1)

ci-k8:
	$(MAKE) -j1 $(CI_K8)

ci-function: $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(call signoff_ci,$*,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_$*)

ci-early: $(addprefix ci-early-,$(LEVELS))

# The partition is judged on its stitched placement, the tops on their netlists
ci-early-moc_bank: $(BANK)/scan_stitch.stamp
	signoff run signoff/moc_bank.toml --early $(BANK)/scan_stitch.def --out $(CI_OUT)/early_moc_bank

ci-early-kunzite_moc_a: $(TOP_A)/synth.stamp
	signoff run signoff/kunzite_moc_a.toml --early $(TOP_A)/synth.v --out $(CI_OUT)/early_kunzite_moc_a

ci-early-kunzite_moc_b: $(TOP_B)/synth.stamp
	signoff run signoff/kunzite_moc_b.toml --early $(TOP_B)/synth.v --out $(CI_OUT)/early_kunzite_moc_b

# Release 1.1: the patched RTL and bench, with coverage and mutants, and the
# early check on the patched netlist. Both revisions share the RTL, so
# revision B stands for both.
.PHONY: ci-eco

ci-eco: eco-source eco-synth
	$(call signoff_ci,kunzite_moc_b_eco,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_eco)
	signoff run signoff/kunzite_moc_b_eco.toml --early $(ECO_SYNTH)/synth.v --out $(CI_OUT)/early_eco

# Release 1.2: both releases' patches, the patched bench with coverage and
# mutants, and the early check on the patched netlist
.PHONY: ci-eco2

ci-eco2: eco2-source eco2-synth
	$(call signoff_ci,kunzite_moc_b_metal,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_eco2)
	signoff run signoff/kunzite_moc_b_metal.toml --early $(ECO2_SYNTH)/synth.v --out $(CI_OUT)/early_eco2

# Release 2.0: the locked top bench on the new RTL and the bank's own bench,
# each with coverage and mutants; the bank's flow through global placement
# with its equivalence proof, its floorplan once the spares are placed, and
# the early checks of every new level
.PHONY: ci-function-r2 ci-floorplan-bank-r2 ci-early-r2

ci-function-r2: r2-source
	$(call signoff_ci,moc_bank_r2,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_bank_r2)
	$(call signoff_ci,kunzite_moc_b_r2,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_r2)

ci-floorplan-bank-r2: $(BANK_R2)/detail_place.stamp
	$(MAKE) FLOORPLAN_STAGE=detail_place check-floorplan-bank-r2

ci-early-r2: $(BANK_R2)/scan_stitch.stamp $(BUILD)/kunzite_moc_a_r2/synth.stamp $(BUILD)/kunzite_moc_b_r2/synth.stamp
	signoff run signoff/moc_bank_r2.toml --early $(BANK_R2)/scan_stitch.def --out $(CI_OUT)/early_moc_bank_r2
	signoff run signoff/kunzite_moc_a_r2.toml --early $(BUILD)/kunzite_moc_a_r2/synth.v --out $(CI_OUT)/early_kunzite_moc_a_r2
	signoff run signoff/kunzite_moc_b_r2.toml --early $(BUILD)/kunzite_moc_b_r2/synth.v --out $(CI_OUT)/early_kunzite_moc_b_r2

# Release 3.0, the 1 GHz grade: both benches at the grade's period with
# coverage and mutants, the bank's flow through global placement with its
# equivalence proof, its floorplan once the spares are placed, and the early
# checks of the three levels
.PHONY: ci-function-1g ci-floorplan-bank-1g ci-early-1g

ci-function-1g: g1-source
	$(call signoff_ci,moc_bank_1g,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_bank_1g)
	$(call signoff_ci,kunzite_moc_b_1g,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_1g)

ci-floorplan-bank-1g: $(BANK_1G)/detail_place.stamp
	$(MAKE) FLOORPLAN_STAGE=detail_place check-floorplan-bank-1g

ci-early-1g: $(BANK_1G)/scan_stitch.stamp $(BUILD)/kunzite_moc_a_1g/synth.stamp $(BUILD)/kunzite_moc_b_1g/synth.stamp
	signoff run signoff/moc_bank_1g.toml --early $(BANK_1G)/scan_stitch.def --out $(CI_OUT)/early_moc_bank_1g
	signoff run signoff/kunzite_moc_a_1g.toml --early $(BUILD)/kunzite_moc_a_1g/synth.v --out $(CI_OUT)/early_kunzite_moc_a_1g
	signoff run signoff/kunzite_moc_b_1g.toml --early $(BUILD)/kunzite_moc_b_1g/synth.v --out $(CI_OUT)/early_kunzite_moc_b_1g

# Release 4.0, the 8K-slot derivative: both benches with coverage and
# mutants, the bank's flow through global placement with its equivalence
# proof, its floorplan once the spares are placed, and the early checks of
# the three levels
.PHONY: ci-function-8k ci-floorplan-bank-8k ci-early-8k

ci-function-8k: k8-source
	$(call signoff_ci,moc_bank_8k,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_bank_8k)
	$(call signoff_ci,kunzite_moc_b_8k,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_8k)

ci-floorplan-bank-8k: $(BANK_8K)/detail_place.stamp
	$(MAKE) FLOORPLAN_STAGE=detail_place check-floorplan-bank-8k

ci-early-8k: $(BANK_8K)/scan_stitch.stamp $(BUILD)/kunzite_moc_a_8k/synth.stamp $(BUILD)/kunzite_moc_b_8k/synth.stamp
	signoff run signoff/moc_bank_8k.toml --early $(BANK_8K)/scan_stitch.def --out $(CI_OUT)/early_moc_bank_8k
	signoff run signoff/kunzite_moc_a_8k.toml --early $(BUILD)/kunzite_moc_a_8k/synth.v --out $(CI_OUT)/early_kunzite_moc_a_8k
	signoff run signoff/kunzite_moc_b_8k.toml --early $(BUILD)/kunzite_moc_b_8k/synth.v --out $(CI_OUT)/early_kunzite_moc_b_8k

# ============================================================================
# Sign-off of every level, then the project's own checks
# ============================================================================

# Levels are signed off in order, one whole run at a time, since the tops
# need the partition's pass on the same GDS and RTL
.PHONY: signoff signoff-build signoff-build-r2 signoff-build-1g signoff-build-8k signoff-ports
.PHONY: $(addprefix signoff-,$(LEVELS) $(R2_LEVELS) $(G1_LEVELS) $(K8_LEVELS))

# The bank's views come first, so that the tops never start the bank's flow
# a second time beside it
signoff-build: eco2-source
	$(MAKE) views-bank
	$(MAKE) gds-top-a gds-top-b route-top-a route-top-b
	$(MAKE) eco-source eco-synth
	$(MAKE) eco-a eco-b
	$(MAKE) spare-a spare-b
	$(MAKE) eco2-source eco2-synth
	$(MAKE) metal-a metal-b

# Release 2.0 builds from its own sources and bank, beside the releases
# before it
signoff-build-r2: r2-source
	$(MAKE) views-bank-r2
	$(MAKE) r2-a r2-b

# The 1 GHz grade builds from its own copy of the sources and its own bank
signoff-build-1g: g1-source
	$(MAKE) views-bank-1g
	$(MAKE) g1-a g1-b

# Release 4.0 builds from its own copy of the sources and its own bank
signoff-build-8k: k8-source
	$(MAKE) views-bank-8k
	$(MAKE) k8-a k8-b

$(addprefix signoff-,$(LEVELS) $(ECO_TOPS) $(SPARE_TOPS) $(METAL_TOPS)): signoff-%: signoff-build
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$*

# Release 2.0's levels are judged at the release bars, which add to a whole
# run only that nothing may stand open
$(addprefix signoff-,$(R2_LEVELS)): signoff-%: signoff-build-r2
	signoff run signoff/$*.toml --release --out $(BUILD)/signoff/$*

$(addprefix signoff-,$(G1_LEVELS)): signoff-%: signoff-build-1g
	signoff run signoff/$*.toml --release --out $(BUILD)/signoff/$*

$(addprefix signoff-,$(K8_LEVELS)): signoff-%: signoff-build-8k
	signoff run signoff/$*.toml --release --out $(BUILD)/signoff/$*

# The port comparisons of release 2.0 with release 1.2 and of the grade with
# release 2.0 need only the sources, so they run beside the builds, and their
# verdict is read at the end
signoff-ports: eco2-source r2-source g1-source
	@mkdir -p $(CHECKS_OUT)
	@$(MAKE) --no-print-directory check-r2-ports check-1g-ports check-cases-port-compare \
	   > $(CHECKS_OUT)/signoff_ports.log 2>&1; \
	 echo $$? > $(CHECKS_OUT)/signoff_ports.status

# Releases 1.0 to 1.2 and releases 2.0 to 4.0 share no layout, view or check
# log, so the two lists run side by side once every level is built, each in
# its own order. In each list every level and check runs even after a miss,
# and the target fails at the end. Two lists keep two top-level runs at most
# in memory at once.
SIGNOFF_LIST_OLD := $(addprefix signoff-,$(LEVELS)) views checks check-scan check-reset-x \
                    $(addprefix check-reset-x-,$(TOPS)) check-liberty check-handoff-sdc \
                    check-pin-orders $(addprefix signoff-,$(ECO_TOPS)) views-eco check-eco \
                    $(addprefix signoff-,$(SPARE_TOPS) $(METAL_TOPS)) views-spare check-spare check-masks
SIGNOFF_LIST_NEW := $(addprefix signoff-,$(R2_LEVELS)) views-r2 check-r2 \
                    $(addprefix signoff-,$(G1_LEVELS)) views-1g check-1g \
                    $(addprefix signoff-,$(K8_LEVELS)) views-8k check-8k

.PHONY: signoff-list-old signoff-list-new

# signoff_list NAME: runs one list, keeping its misses in a status file
define signoff_list
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	 for target in $(SIGNOFF_LIST_$(1)); do \
	   $(MAKE) --no-print-directory RESET_X_STAGE=finish $$target || { echo "MISS $$target"; status=1; }; \
	 done; \
	 echo $$status > $(CHECKS_OUT)/signoff_list_$(1).status
endef

signoff-list-old: signoff-build signoff-build-r2 signoff-build-1g signoff-build-8k
	$(call signoff_list,OLD)

signoff-list-new: signoff-build signoff-build-r2 signoff-build-1g signoff-build-8k
	$(call signoff_list,NEW)

signoff: signoff-build signoff-build-r2 signoff-build-1g signoff-build-8k signoff-ports
	@rm -f $(CHECKS_OUT)/signoff_list_OLD.status $(CHECKS_OUT)/signoff_list_NEW.status
	@$(MAKE) --no-print-directory signoff-list-old signoff-list-new
	@status=0; \
	 for list in OLD NEW; do \
	   test "$$(cat $(CHECKS_OUT)/signoff_list_$$list.status 2>/dev/null)" = 0 \
	     || { echo "MISS signoff list $$list"; status=1; }; \
	 done; \
	 grep -h '^MISS\|^FIGURE\|^case ' $(CHECKS_OUT)/signoff_ports.log; \
	 test "$$(cat $(CHECKS_OUT)/signoff_ports.status)" = 0 || { echo "MISS port comparisons"; status=1; }; \
	 exit $$status

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean-bank clean-top

clean-bank:
	rm -rf $(BANK)

clean-top:
	rm -rf $(TOP_A) $(TOP_B)
