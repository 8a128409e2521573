# ----------------------------------------------------------------------------
# spare.mk: own checks on the release 1.2 layouts
# ----------------------------------------------------------------------------

SPARE_LAYOUTS := $(SPARE_TOPS) $(METAL_TOPS)

.PHONY: views-spare check-spare check-spare-pins check-cases-spare
.PHONY: $(addprefix check-spare-,$(SPARE_LAYOUTS))

views-spare: views-bank $(foreach top,$(SPARE_LAYOUTS),$(VIEWS_OUT)/$(top)/views.stamp)

# ============================================================================
# Every check of a final top layout
# ============================================================================

# The same list as for the release 1.1 layouts, on the final layout
$(addprefix check-spare-,$(SPARE_LAYOUTS)): check-spare-%:
	@failed=0; \
	for target in check-floorplan-$* check-cells-$* check-clock-$* check-flat-$* \
	              check-scan-$* check-reset-x-$* check-liberty-$* check-handoff-sdc-$*; do \
	  $(MAKE) --no-print-directory FLOORPLAN_STAGE=finish SCAN_STAGES=finish \
	    RESET_X_STAGE=finish $$target || { echo "MISS $$target"; failed=1; }; \
	done; \
	exit $$failed

check-spare: $(addprefix check-spare-,$(SPARE_LAYOUTS)) check-spare-pins

# ============================================================================
# Pins
# ============================================================================

# pin_pair A, B, STRIP, LOG: the DEF pins of layout A against layout B
pin_pair = echo "pins: $(1) against $(2)"; \
  CHECK_DEF_A=$(BUILD)/$(1)/$(FINAL_STAGE).def CHECK_DEF_B=$(BUILD)/$(2)/$(FINAL_STAGE).def \
  CHECK_STRIP_UM=$(3) tclsh checks/pin_compare.tcl > $(CHECKS_OUT)/$(4).log 2>&1 || failed=1; \
  cat $(CHECKS_OUT)/$(4).log

# A spare base keeps every pin of its release 1.1 layout, and a metal ECO
# every pin of its spare base. The two metal layouts differ only by the
# east strip.
check-spare-pins: $(foreach top,$(METAL_TOPS),$(call handoff_dir,$(top))/$(top)_pins.txt)
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	$(foreach top,$(SPARE_TOPS),$(call pin_pair,$(top),$(top:_spare=_eco),0,pins_$(top));) \
	$(foreach top,$(METAL_TOPS),$(call pin_pair,$(top),$(top:_metal=_spare),0,pins_$(top));) \
	$(call pin_pair,kunzite_moc_a_metal,kunzite_moc_b_metal,$(STRIP_UM),pins_metal); \
	echo "pin order files: kunzite_moc_a_metal against kunzite_moc_b_metal"; \
	CHECK_PINS_A=$(call handoff_dir,kunzite_moc_a_metal)/kunzite_moc_a_metal_pins.txt \
	CHECK_PINS_B=$(call handoff_dir,kunzite_moc_b_metal)/kunzite_moc_b_metal_pins.txt \
	CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl > $(CHECKS_OUT)/pin_orders_metal.log 2>&1 || failed=1; \
	cat $(CHECKS_OUT)/pin_orders_metal.log; \
	exit $$failed

# ============================================================================
# Failing cases
# ============================================================================

# The floorplan cases are small layouts that tests/cases/spare_layouts.py
# writes: one that meets every rule and one for each broken rule. The scan
# and flat timing cases are small netlists, each with a module that passes.
SPARE_CASES     := $(CHECKS_OUT)/spare_cases
SPARE_CASE_LIBS := $(filter %INVBUF_LVT_SS_nldm_220122.lib.gz %SEQ_LVT_SS_nldm_220123.lib \
                     %SIMPLE_LVT_SS_nldm_211120.lib.gz,$(LIBS_SLOW))

# expect_case NAME, STATUS, MISS, COMMAND: the check must stop with STATUS,
# and a bad input must give a miss that holds the text MISS
define expect_case
	@log=$(SPARE_CASES)/$(1).log; \
	( $(4) ) > $$log 2>&1; status=$$?; \
	grep -h '^MISS' $$log; \
	if [ $$status -ne $(2) ]; then echo "case $(1): exit $$status, $(2) was expected"; exit 1; fi; \
	if [ -n "$(strip $(3))" ] && ! grep -q '^MISS .*$(strip $(3))' $$log; then \
	  echo "case $(1): no miss of $(strip $(3))"; exit 1; fi; \
	echo "case $(1): exit $$status, as it must"
endef

# spare_floorplan VARIANT
spare_floorplan = CHECK_LEVEL=kunzite_moc CHECK_LAYOUT=$(SPARE_CASES)/spare_$(1).def \
  CHECK_SETTINGS=$(CASES)/spare_settings.tcl CHECK_LEFS='$(CHECK_LEFS)' \
  $(openroad_check) checks/floorplan_check.tcl

# spare_scan TOP
spare_scan = CHECK_TOP=$(1) CHECK_NETLISTS=$(CASES)/scan_spare.v CHECK_LIBS='$(LIBS_SLOW)' \
  CHECK_OUT=$(SPARE_CASES)/$(1) CHECK_PERIOD_PS=$(SCAN_PERIOD_PS) CHECK_THREADS=$(CHECK_THREADS) \
  SIMULATE='$(SIMULATE)' python3 checks/scan_shift.py

# spare_flat TOP
spare_flat = CHECK_TOP=$(1) CHECK_CORNER=SS CHECK_MODE=func CHECK_LIBS='$(SPARE_CASE_LIBS)' \
  CHECK_NETLISTS=$(CASES)/flat_spare.v CHECK_SDC=$(CASES)/flat_spare.sdc \
  CHECK_SPEFS='=$(CASES)/flat_spare.spef' $(sta_check) checks/flat_timing.tcl

check-cases-spare:
	@rm -rf $(SPARE_CASES)
	python3 $(CASES)/spare_layouts.py $(SPARE_CASES)
	$(call expect_case,spare_good,0,,$(call spare_floorplan,good))
	$(call expect_case,spare_untied,1,not on its tie net,$(call spare_floorplan,untied))
	$(call expect_case,spare_short,1,region east holds 0 spare clusters,$(call spare_floorplan,short))
	$(call expect_case,spare_far,1,register u_far_flop stands,$(call spare_floorplan,far))
	$(call expect_case,spare_chain,1,used spare flop spare_north_00_flop is on no scan chain,$(call spare_floorplan,chain))
	$(call expect_case,spare_stuck,1,keeps input D on tie net,$(call spare_floorplan,stuck))
	$(call expect_case,scan_spare_good,0,,$(call spare_scan,scan_spare_good))
	$(call expect_case,scan_spare_bad,1,used spare flop spare_west_00_flop is on no chain,$(call spare_scan,scan_spare_bad))
	$(call expect_case,flat_spare_good,0,,$(call spare_flat,flat_spare_good))
	$(call expect_case,flat_spare_bad,1,r_stuck/CLK,$(call spare_flat,flat_spare_bad))
