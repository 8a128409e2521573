# ----------------------------------------------------------------------------
# k8.mk: own checks on release 4.0's layouts
# ----------------------------------------------------------------------------

.PHONY: views-8k check-8k check-8k-pins check-floorplan-bank-8k check-cases-8k
.PHONY: $(addprefix check-8k-,$(K8_LEVELS)) $(addprefix check-liberty-,$(K8_TOPS))

# ============================================================================
# Views
# ============================================================================

views-8k: views-bank-8k $(foreach top,$(K8_TOPS),$(VIEWS_OUT)/$(top)/views.stamp)

# ============================================================================
# Every check of a final layout
# ============================================================================

# The bank is sized from its own cells at the starting utilization, so it
# has no die area bar
check-floorplan-bank-8k:
	@mkdir -p $(CHECKS_OUT)
	$(call floorplan_env,moc_bank,moc_bank_8k) CHECK_DIE_AREA_UM2= \
	  $(openroad_check) checks/floorplan_check.tcl | tee $(CHECKS_OUT)/floorplan_moc_bank_8k.log

# k8_checks NAME: the bank's own checks, and on a top those of a release
# 2.0 layout
k8_checks = $(if $(filter moc_bank_8k,$(1)), \
  check-floorplan-bank-8k check-cells-$(1) check-clock-$(1) check-scan-$(1), \
  check-floorplan-$(1) check-cells-$(1) check-clock-$(1) check-flat-$(1) \
  check-scan-$(1) check-reset-x-$(1) check-liberty-$(1) check-handoff-sdc-$(1))

$(addprefix check-8k-,$(K8_LEVELS)): check-8k-%:
	@failed=0; \
	for target in $(strip $(call k8_checks,$*)); do \
	  $(MAKE) --no-print-directory FLOORPLAN_STAGE=finish SCAN_STAGES=finish \
	    RESET_X_STAGE=finish $$target || { echo "MISS $$target"; failed=1; }; \
	done; \
	exit $$failed

# Every level and the pins run after a miss, and the target fails at the end
check-8k:
	@failed=0; \
	for target in $(addprefix check-8k-,$(K8_LEVELS)) check-8k-pins; do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS $$target"; failed=1; }; \
	done; \
	exit $$failed

# ============================================================================
# Timing models
# ============================================================================

k8_view_libs_slow    := $(LIBS_8K_SLOW)
k8_view_libs_typical := $(LIBS_8K_TYPICAL)
k8_view_libs_fast    := $(LIBS_8K_FAST)

# k8_liberty_env NAME, CORNER: as liberty_env, with the derivative's SRAM
# and bank models
k8_liberty_env = CHECK_TOP=$($(1)_TOP) CHECK_CORNER=$(2) \
  CHECK_LIBS='$(k8_view_libs_$(2))' CHECK_MACRO_LIBS='$(bank_8k_view_$(2))' \
  CHECK_NETLIST=$(VIEWS_SRC)/$(1)/finish.v CHECK_SPEF=$(VIEWS_SRC)/$(1)/finish.spef \
  CHECK_SDC=$($(1)_SDC) CHECK_MODEL=$(VIEWS_OUT)/$(1)/views/$(1)_$(2).lib \
  CHECK_OUT=$(LIBERTY_OUT)/$(1)_$(2)

$(addprefix check-liberty-,$(K8_TOPS)): check-liberty-%:
	@mkdir -p $(LIBERTY_OUT)
	@failed=0; pids=; \
	$(foreach corner,$(VIEW_CORNERS), \
	  ( $(call liberty_run,$(call k8_liberty_env,$*,$(corner))) ) > $(LIBERTY_OUT)/$*_$(corner).log 2>&1 & \
	  pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	$(foreach corner,$(VIEW_CORNERS), \
	  echo "timing model: $* $(corner)"; \
	  grep -h '^MISS\|^FIGURE\|^corner \|^$(corner) \|^liberty_check' $(LIBERTY_OUT)/$*_$(corner).log;) \
	cat $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_OUT)/$*_$(corner).log) \
	  | awk '/^FIGURE liberty_[a-z]*_worst_ps/ { if ($$3 > worst) worst = $$3 } \
	         END { printf "FIGURE liberty_worst_$*_ps %.1f\n", worst }'; \
	exit $$failed

# ============================================================================
# Pins
# ============================================================================

# k8_abstract NAME: the abstract that the level hands off
k8_abstract = $(if $(filter moc_bank_8k,$(1)),$(bank_8k_view_lef),$(VIEWS_OUT)/$(1)/views/$(1).lef)

# The two tops differ only by the east strip, their DEFs and their pin order
# files alike, and each level's abstract holds exactly the pins of its pin
# order file, on the same layers, shapes, sides and order
check-8k-pins: $(foreach level,$(K8_LEVELS),$(call handoff_dir,$(level))/$(level)_pins.txt)
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	$(call r2_pin_pair,kunzite_moc_a_8k,kunzite_moc_b_8k,$(STRIP_UM),,pins_8k); \
	echo "pin order files: kunzite_moc_a_8k against kunzite_moc_b_8k"; \
	CHECK_PINS_A=$(call handoff_dir,kunzite_moc_a_8k)/kunzite_moc_a_8k_pins.txt \
	CHECK_PINS_B=$(call handoff_dir,kunzite_moc_b_8k)/kunzite_moc_b_8k_pins.txt \
	CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl > $(CHECKS_OUT)/pin_orders_8k.log 2>&1 || failed=1; \
	cat $(CHECKS_OUT)/pin_orders_8k.log; \
	$(foreach level,$(K8_LEVELS), \
	  echo "abstract against its pin order file: $(level)"; \
	  CHECK_LEF=$(call k8_abstract,$(level)) CHECK_PINS=$(call handoff_dir,$(level))/$(level)_pins.txt \
	    python3 checks/lef_pins.py > $(CHECKS_OUT)/lef_pins_$(level).log 2>&1 || failed=1; \
	  cat $(CHECKS_OUT)/lef_pins_$(level).log;) \
	exit $$failed

# ============================================================================
# Failing cases
# ============================================================================

# The floorplan case holds the small bank of the release 2.0 cases, on the
# 128 x 64 macro, to the derivative's SRAM. The clock case hangs a 256 x 64
# macro alone behind a loaded trunk, the scan cases shift a chain beside
# one that scan_en clocks, and the pin cases hold a small abstract against
# its pin order file, itself, with two pins swapped and with one missing.
K8_CASES := $(CHECKS_OUT)/k8_cases

check-cases-8k: SPARE_CASES := $(K8_CASES)

# k8_scan TOP
k8_scan = CHECK_TOP=$(1) CHECK_NETLISTS=$(CASES)/scan_sram_8k.v CHECK_LIBS='$(LIBS_8K_SLOW)' \
  CHECK_OUT=$(K8_CASES)/$(1) CHECK_PERIOD_PS=$(SCAN_PERIOD_PS) CHECK_THREADS=$(CHECK_THREADS) \
  SIMULATE='$(SIMULATE)' python3 checks/scan_shift.py

# k8_lef_pins ABSTRACT
k8_lef_pins = CHECK_LEF=$(CASES)/$(1).lef CHECK_PINS=$(CASES)/lef_pins_8k.txt python3 checks/lef_pins.py

check-cases-8k:
	@rm -rf $(K8_CASES)
	python3 $(CASES)/bank_spare_layouts.py $(K8_CASES)
	$(call expect_case,floorplan_sram_8k,1,0 SRAMs$(comma) plan 8, \
	  CHECK_LEVEL=moc_bank CHECK_LAYOUT=$(K8_CASES)/bank_spare_good.def \
	  CHECK_SETTINGS=$(CASES)/bank_spare_settings.tcl CHECK_SRAM=fakeram_256x64 \
	  CHECK_LEFS='$(CHECK_LEFS) $(SRAM_8K_LEF)' $(openroad_check) checks/floorplan_check.tcl)
	$(call expect_case,clock_sram_8k,1,clk insertion [0-9.]* ps on u_ram/clk, \
	  CHECK_TOP=clock_sram_8k CHECK_CORNER=SS CHECK_MODE=func CHECK_LIBS='$(CASE_LIBS) $(SRAM_8K_LIB)' \
	  CHECK_NETLISTS=$(CASES)/clock_sram_8k.v CHECK_SDC=$(CASES)/clock_sram_8k.sdc \
	  CHECK_SPEFS='=$(CASES)/clock_sram_8k.spef' $(sta_check) checks/clock_check.tcl)
	$(call expect_case,scan_sram_8k_good,0,,$(call k8_scan,scan_sram_8k_good))
	$(call expect_case,scan_sram_8k_bad,1,SE of 1 flops not from scan_en,$(call k8_scan,scan_sram_8k_bad))
	$(call expect_case,lef_pins_8k_good,0,,$(call k8_lef_pins,lef_pins_8k))
	$(call expect_case,lef_pins_8k_swapped,1,pin rd_hold lies on M5,$(call k8_lef_pins,lef_pins_8k_swapped))
	$(call expect_case,lef_pins_8k_absent,1,pin rd_match only in the pin order file,$(call k8_lef_pins,lef_pins_8k_absent))
