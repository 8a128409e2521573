# ----------------------------------------------------------------------------
# r2.mk: own checks on the release 2.0 layouts
# ----------------------------------------------------------------------------

# Pins that the release 2.0 bank adds to release 1.0's
R2_BANK_ADDED_PINS := rd_match

.PHONY: views-r2 check-r2 check-r2-pins check-cases-r2
.PHONY: $(addprefix check-r2-,$(R2_LEVELS))

views-r2: views-bank-r2 $(foreach top,$(R2_TOPS),$(VIEWS_OUT)/$(top)/views.stamp)

# ============================================================================
# Every check of a final layout
# ============================================================================

# r2_checks NAME: the bank's own checks, and on a top those of a release
# 1.2 layout
r2_checks = $(if $(filter moc_bank_r2,$(1)), \
  check-floorplan-bank-r2 check-cells-$(1) check-clock-$(1) check-scan-$(1), \
  check-floorplan-$(1) check-cells-$(1) check-clock-$(1) check-flat-$(1) \
  check-scan-$(1) check-reset-x-$(1) check-liberty-$(1) check-handoff-sdc-$(1))

$(addprefix check-r2-,$(R2_LEVELS)): check-r2-%:
	@failed=0; \
	for target in $(strip $(call r2_checks,$*)); do \
	  $(MAKE) --no-print-directory FLOORPLAN_STAGE=finish SCAN_STAGES=finish \
	    RESET_X_STAGE=finish $$target || { echo "MISS $$target"; failed=1; }; \
	done; \
	exit $$failed

# Every level and the pins run after a miss, and the target fails at the end
check-r2:
	@failed=0; \
	for target in $(addprefix check-r2-,$(R2_LEVELS)) check-r2-pins; do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS $$target"; failed=1; }; \
	done; \
	exit $$failed

# ============================================================================
# Pins
# ============================================================================

# r2_pin_pair A, B, STRIP, ADDED, LOG: the DEF pins of layout A against
# layout B, which may hold the pins ADDED besides
r2_pin_pair = echo "pins: $(1) against $(2)"; \
  CHECK_DEF_A=$(BUILD)/$(1)/$(FINAL_STAGE).def CHECK_DEF_B=$(BUILD)/$(2)/$(FINAL_STAGE).def \
  CHECK_STRIP_UM=$(3) CHECK_ADDED_PINS='$(4)' tclsh checks/pin_compare.tcl \
  > $(CHECKS_OUT)/$(5).log 2>&1 || failed=1; \
  cat $(CHECKS_OUT)/$(5).log

# The bank keeps every pin of release 1.0's and adds rd_match. Each top
# keeps every pin of its release 1.2 metal layout, and the two tops differ
# only by the east strip.
check-r2-pins: $(foreach top,$(R2_TOPS),$(call handoff_dir,$(top))/$(top)_pins.txt)
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	$(call r2_pin_pair,moc_bank,moc_bank_r2,0,$(R2_BANK_ADDED_PINS),pins_moc_bank_r2); \
	$(foreach top,$(R2_TOPS),$(call r2_pin_pair,$(top),$(top:_r2=_metal),0,,pins_$(top));) \
	$(call r2_pin_pair,kunzite_moc_a_r2,kunzite_moc_b_r2,$(STRIP_UM),,pins_r2); \
	echo "pin order files: kunzite_moc_a_r2 against kunzite_moc_b_r2"; \
	CHECK_PINS_A=$(call handoff_dir,kunzite_moc_a_r2)/kunzite_moc_a_r2_pins.txt \
	CHECK_PINS_B=$(call handoff_dir,kunzite_moc_b_r2)/kunzite_moc_b_r2_pins.txt \
	CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl > $(CHECKS_OUT)/pin_orders_r2.log 2>&1 || failed=1; \
	cat $(CHECKS_OUT)/pin_orders_r2.log; \
	exit $$failed

# ============================================================================
# Failing cases
# ============================================================================

# The bank floorplan cases are small layouts that
# tests/cases/bank_spare_layouts.py writes, one that meets every rule and
# one for each broken rule. The pin cases hold a bank's pins against a copy
# with rd_match added. expect_case writes its logs to SPARE_CASES, which
# this target points to a folder of its own.
R2_CASES := $(CHECKS_OUT)/r2_cases

check-cases-r2: SPARE_CASES := $(R2_CASES)

# bank_spare_floorplan VARIANT
bank_spare_floorplan = CHECK_LEVEL=moc_bank CHECK_LAYOUT=$(R2_CASES)/bank_spare_$(1).def \
  CHECK_SETTINGS=$(CASES)/bank_spare_settings.tcl CHECK_LEFS='$(CHECK_LEFS)' \
  $(openroad_check) checks/floorplan_check.tcl

# added_pins LAYOUT, ADDED: the pins of pin_added_a.def against LAYOUT
added_pins = CHECK_DEF_A=$(CASES)/pin_added_a.def CHECK_DEF_B=$(CASES)/pin_added_$(1).def \
  CHECK_STRIP_UM=0 CHECK_ADDED_PINS='$(2)' tclsh checks/pin_compare.tcl

check-cases-r2:
	@rm -rf $(R2_CASES)
	python3 $(CASES)/bank_spare_layouts.py $(R2_CASES)
	$(call expect_case,bank_spare_good,0,,$(call bank_spare_floorplan,good))
	$(call expect_case,bank_spare_short,1,region column holds 7 spare clusters,$(call bank_spare_floorplan,short))
	$(call expect_case,bank_spare_far,1,register u_far_flop stands 17.3 um,$(call bank_spare_floorplan,far))
	$(call expect_case,bank_spare_untied,1,spare_column_06_and2_1 has input B on loose,$(call bank_spare_floorplan,untied))
	$(call expect_case,bank_spare_stray,1,spare_column_06 is named for the column region but lies in the north,$(call bank_spare_floorplan,stray))
	$(call expect_case,pins_added_good,0,,$(call added_pins,b,rd_match))
	$(call expect_case,pins_added_moved,1,pin rd_hold on the north side moved,$(call added_pins,moved,rd_match))
	$(call expect_case,pins_added_unlisted,1,pin rd_match only in revision B,$(call added_pins,b,))
	$(call expect_case,pins_added_absent,1,pin rd_match is listed as added but revision B lacks it,$(call added_pins,a,rd_match))
