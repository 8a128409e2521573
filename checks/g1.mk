# ----------------------------------------------------------------------------
# g1.mk: own checks on the 1 GHz grade's layouts
# ----------------------------------------------------------------------------

.PHONY: views-1g check-1g check-1g-pins check-1g-ports check-cases-1g
.PHONY: $(addprefix check-1g-,$(G1_LEVELS))

views-1g: views-bank-1g $(foreach top,$(G1_TOPS),$(VIEWS_OUT)/$(top)/views.stamp)

# ============================================================================
# Every check of a final layout
# ============================================================================

# g1_checks NAME: the bank's own checks, and on a top those of a release
# 2.0 layout
g1_checks = $(if $(filter moc_bank_1g,$(1)), \
  check-floorplan-bank-1g check-cells-$(1) check-clock-$(1) check-scan-$(1), \
  check-floorplan-$(1) check-cells-$(1) check-clock-$(1) check-flat-$(1) \
  check-scan-$(1) check-reset-x-$(1) check-liberty-$(1) check-handoff-sdc-$(1))

$(addprefix check-1g-,$(G1_LEVELS)): check-1g-%:
	@failed=0; \
	for target in $(strip $(call g1_checks,$*)); do \
	  $(MAKE) --no-print-directory FLOORPLAN_STAGE=finish SCAN_STAGES=finish \
	    RESET_X_STAGE=finish $$target || { echo "MISS $$target"; failed=1; }; \
	done; \
	exit $$failed

# Every level and the pins run after a miss, and the target fails at the end
check-1g:
	@failed=0; \
	for target in $(addprefix check-1g-,$(G1_LEVELS)) check-1g-pins; do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS $$target"; failed=1; }; \
	done; \
	exit $$failed

# ============================================================================
# Pins
# ============================================================================

# The grade's bank keeps every pin of release 2.0's, each top every pin of
# its release 2.0 revision, and the two tops differ only by the east strip
check-1g-pins: $(foreach top,$(G1_TOPS),$(call handoff_dir,$(top))/$(top)_pins.txt)
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	$(call r2_pin_pair,moc_bank_r2,moc_bank_1g,0,,pins_moc_bank_1g); \
	$(foreach top,$(G1_TOPS),$(call r2_pin_pair,$(top:_1g=_r2),$(top),0,,pins_$(top));) \
	$(call r2_pin_pair,kunzite_moc_a_1g,kunzite_moc_b_1g,$(STRIP_UM),,pins_1g); \
	echo "pin order files: kunzite_moc_a_1g against kunzite_moc_b_1g"; \
	CHECK_PINS_A=$(call handoff_dir,kunzite_moc_a_1g)/kunzite_moc_a_1g_pins.txt \
	CHECK_PINS_B=$(call handoff_dir,kunzite_moc_b_1g)/kunzite_moc_b_1g_pins.txt \
	CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl > $(CHECKS_OUT)/pin_orders_1g.log 2>&1 || failed=1; \
	cat $(CHECKS_OUT)/pin_orders_1g.log; \
	exit $$failed

# ============================================================================
# Ports against release 2.0
# ============================================================================

# The grade keeps release 2.0's latency, so every top port is compared in
# every cycle, with both benches at the grade's period
G1_PORT_CANDIDATE := $(PORT_OUT)/g1/obj/Vkunzite_moc_tb

$(PORT_OUT)/g1/sources.sha256: $(G1_SRC).stamp FORCE
	$(call port_sources,$(PORT_OUT)/g1,$(call port_files,designs/kunzite_moc_1g.json))

$(G1_PORT_CANDIDATE): $(PORT_OUT)/g1/sources.sha256
	$(call port_build,$(PORT_OUT)/g1,$(call port_files,designs/kunzite_moc_1g.json))

check-1g-ports: r2-source g1-source $(PORT_CANDIDATE) $(G1_PORT_CANDIDATE)
	@sha256sum -c --quiet $(PORT_OUT)/r2/sources.sha256 $(PORT_OUT)/g1/sources.sha256 \
	   || { echo "MISS port_compare sources changed while the benches were built"; exit 1; }
	@for file in model/moc_ref_pkg.sv tb/moc_tb_pkg.sv tb/kunzite_moc_tb.sv; do \
	   cmp -s $(R2_SRC)/$$file $(G1_SRC)/$$file \
	     || { echo "MISS port_compare $$file differs between the releases"; exit 1; }; \
	 done
	@$(call port_runs,$(PORT_OUT)/g1_runs.txt,$(PORT_RUNS))
	@CHECK_REFERENCE=$(PORT_CANDIDATE) CHECK_CANDIDATE=$(G1_PORT_CANDIDATE) CHECK_LABELS='2.0 3.0' \
	  CHECK_RUNS=$(PORT_OUT)/g1_runs.txt CHECK_COMMON='+verilator+seed+1 +period_ns=1.0' \
	  CHECK_OUT=$(PORT_OUT)/g1_runs CHECK_JOBS=4 python3 checks/port_compare.py

# ============================================================================
# Failing cases
# ============================================================================

G1_CASES := $(CHECKS_OUT)/g1_cases

check-cases-1g: SPARE_CASES := $(G1_CASES)

# The timing breakdown stops on an endpoint that no group takes
check-cases-1g:
	@mkdir -p $(G1_CASES)
	$(call expect_case,timing_breakdown_ungrouped,1,-> u_fill/unknown_q, \
	  python3 runs/timing_breakdown.py B=$(CASES)/timing_breakdown_ungrouped.tsv)
