# ----------------------------------------------------------------------------
# eco.mk: the project's own checks on the release 1.1 layouts
# ----------------------------------------------------------------------------

.PHONY: views-eco check-eco check-eco-pins check-cases-eco
.PHONY: $(addprefix check-eco-,$(ECO_TOPS))

views-eco: views-bank $(foreach top,$(ECO_TOPS),$(VIEWS_OUT)/$(top)/views.stamp)

# ============================================================================
# Every check of a final top layout
# ============================================================================

# The floorplan is held on the final layout, since an ECO has no placement
# stage of its own. Scan and the reset check read the final netlist.
$(addprefix check-eco-,$(ECO_TOPS)): check-eco-%:
	@failed=0; \
	for target in check-floorplan-$* check-cells-$* check-clock-$* check-flat-$* \
	              check-scan-$* check-reset-x-$* check-liberty-$* check-handoff-sdc-$*; do \
	  $(MAKE) --no-print-directory FLOORPLAN_STAGE=finish SCAN_STAGES=finish \
	    RESET_X_STAGE=finish $$target || { echo "MISS $$target"; failed=1; }; \
	done; \
	exit $$failed

check-eco: $(addprefix check-eco-,$(ECO_TOPS)) check-eco-pins

# ============================================================================
# Pins
# ============================================================================

# Each ECO layout keeps every pin of its release 1.0 layout (a strip of 0),
# and the two ECO layouts differ only by the east strip
check-eco-pins: $(foreach top,$(ECO_TOPS),$(call handoff_dir,$(top))/$(top)_pins.txt)
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	for top in $(ECO_TOPS); do \
	  echo "pins: $$top against $${top%_eco}"; \
	  CHECK_DEF_A=$(BUILD)/$$top/$(FINAL_STAGE).def \
	  CHECK_DEF_B=$(BUILD)/$${top%_eco}/$(FINAL_STAGE).def \
	  CHECK_STRIP_UM=0 tclsh checks/pin_compare.tcl > $(CHECKS_OUT)/pins_$$top.log 2>&1 || failed=1; \
	  cat $(CHECKS_OUT)/pins_$$top.log; \
	done; \
	echo "pins: kunzite_moc_a_eco against kunzite_moc_b_eco"; \
	CHECK_DEF_A=$(BUILD)/kunzite_moc_a_eco/$(FINAL_STAGE).def \
	CHECK_DEF_B=$(BUILD)/kunzite_moc_b_eco/$(FINAL_STAGE).def \
	CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl > $(CHECKS_OUT)/pins_eco.log 2>&1 || failed=1; \
	cat $(CHECKS_OUT)/pins_eco.log; \
	echo "pin order files: kunzite_moc_a_eco against kunzite_moc_b_eco"; \
	CHECK_PINS_A=$(call handoff_dir,kunzite_moc_a_eco)/kunzite_moc_a_eco_pins.txt \
	CHECK_PINS_B=$(call handoff_dir,kunzite_moc_b_eco)/kunzite_moc_b_eco_pins.txt \
	CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl > $(CHECKS_OUT)/pin_orders_eco.log 2>&1 || failed=1; \
	cat $(CHECKS_OUT)/pin_orders_eco.log; \
	exit $$failed

# ============================================================================
# Failing case
# ============================================================================

# A layout with one south pin moved by a site must fail the comparison with
# no strip
check-cases-eco:
	$(call expect_miss,pins_eco, \
	  CHECK_DEF_A=$(CASES)/pin_compare_eco.def CHECK_DEF_B=$(CASES)/pin_compare_b.def \
	  CHECK_STRIP_UM=0 tclsh checks/pin_compare.tcl)
