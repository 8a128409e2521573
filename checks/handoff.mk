# ----------------------------------------------------------------------------
# handoff.mk: hand-off constraints, pin orders and their checks
# ----------------------------------------------------------------------------

# Final layouts and the bank's views, the sign-off reports, and the folder
# that gets NAME/views. Each can be set on the command line to run the
# rules on another copy of the layouts.
HANDOFF_LAYOUTS ?= $(BUILD)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_OUT     ?= $(BUILD)
HANDOFF_MODES   := func shift

# handoff_bank NAME: the views of the partition in that top, without suffix
handoff_bank = $(HANDOFF_LAYOUTS)/$(call bank_of,$(1))/$(call bank_of,$(1))

# handoff_dir NAME, handoff_final NAME, SUFFIX
handoff_dir   = $(HANDOFF_OUT)/$(1)/views
handoff_final = $(HANDOFF_LAYOUTS)/$(1)/$(FINAL_STAGE).$(2)

# handoff_spef NAME, CORNER: the parasitics that sign-off extracted at a
# corner (SS or FF), which are also the hand-off views
handoff_spef  = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef
handoff_sdcs  = $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1)_$(mode).sdc)

handoff_openroad = openroad -no_init -no_splash -threads 4 -exit
handoff_sta      = sta -no_splash -threads 4 -exit

# Every top that is handed off
HANDOFF_TOPS := $(TOPS) $(ECO_TOPS) $(SPARE_TOPS) $(METAL_TOPS) $(R2_TOPS) $(G1_TOPS) $(K8_TOPS)

.PHONY: handoff-sdc pin-orders check-handoff-sdc check-pin-orders check-cases-handoff
.PHONY: $(addprefix handoff-sdc-,$(HANDOFF_TOPS))
.PHONY: $(addprefix check-handoff-sdc-,$(HANDOFF_TOPS))

# ============================================================================
# Hand-off constraints
# ============================================================================

# handoff_env NAME, MODE, CORNER: one session of the generator. The fast
# session leaves its arrivals to the slow one, which writes the file.
handoff_env = HANDOFF_NAME=$(1) HANDOFF_CORNER=$(3) \
  HANDOFF_SDC=constraints/$($(1)_TOP)$(call grade_of,$(1))_$(2).sdc \
  HANDOFF_LEFS='$(call check_lefs,$(1)) $(call handoff_bank,$(1)).lef' \
  HANDOFF_LIBS='$(call libs_of,$(1),$(if $(filter slow,$(3)),SLOW,FAST)) $(call handoff_bank,$(1))_$(3).lib' \
  HANDOFF_DEF=$(call handoff_final,$(1),def) \
  HANDOFF_SPEF=$(call handoff_spef,$(1),$(if $(filter slow,$(3)),SS,FF)) \
  HANDOFF_ARRIVALS=$(call handoff_dir,$(1))/$(1)_$(2)_fast.arrivals \
  HANDOFF_OUT=$(call handoff_dir,$(1))/$(1)_$(2).sdc

# handoff_session NAME, MODE, CORNER
define handoff_session
	@log=$(call handoff_dir,$(1))/$(1)_$(2)_$(3).log; \
	 $(call handoff_env,$(1),$(2),$(3)) $(handoff_openroad) flow/handoff_sdc.tcl > $$$$log 2>&1 \
	   || { tail -n 20 $$$$log; echo "failed, see $$$$log"; exit 1; }; \
	 grep -h '^handoff_sdc' $$$$log
endef

define handoff_sdc_rule
$(call handoff_dir,$(1))/$(1)_$(2).sdc: flow/handoff_sdc.tcl constraints/$($(1)_TOP)$(call grade_of,$(1))_$(2).sdc \
    $(call handoff_final,$(1),def) $(call handoff_spef,$(1),SS) $(call handoff_spef,$(1),FF) \
    $(call handoff_bank,$(1)).lef \
    $(call handoff_bank,$(1))_slow.lib $(call handoff_bank,$(1))_fast.lib
	@mkdir -p $$(dir $$@)
	$(call handoff_session,$(1),$(2),fast)
	$(call handoff_session,$(1),$(2),slow)
endef

$(foreach top,$(HANDOFF_TOPS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc_rule,$(top),$(mode)))))

$(addprefix handoff-sdc-,$(HANDOFF_TOPS)): handoff-sdc-%: $$(call handoff_sdcs,$$*)

handoff-sdc: $(addprefix handoff-sdc-,$(TOPS))

# ============================================================================
# Check of the hand-off constraints
# ============================================================================

# The constraints are read with sign-off's own parasitics, so only the
# rounding of the written delays to 0.001 ps can part their slack from
# sign-off's. The flow's parasitics, with the via resistance of the
# technology file, moved the worst slack by up to 9.4 ps in setup and
# 2.8 ps in hold, and are not used here.
HANDOFF_SETUP_TOLERANCE_PS  := 0.5
HANDOFF_HOLD_TOLERANCE_PS   := 0.5
HANDOFF_SOURCE_TOLERANCE_PS := 0.01

# handoff_check_env NAME, MODE: CHECK_CORNER and CHECK_LIBS come with each run
handoff_check_env = CHECK_TOP=$($(1)_TOP) CHECK_MODE=$(2) \
  CHECK_SDC=$(call handoff_dir,$(1))/$(1)_$(2).sdc \
  CHECK_SOURCE_SDC=constraints/$($(1)_TOP)$(call grade_of,$(1))_$(2).sdc \
  CHECK_REPORT=$(HANDOFF_SIGNOFF)/$(1)/report.json \
  CHECK_NETLISTS=$(call handoff_final,$(1),v) \
  CHECK_SETUP_TOLERANCE_PS=$(HANDOFF_SETUP_TOLERANCE_PS) \
  CHECK_HOLD_TOLERANCE_PS=$(HANDOFF_HOLD_TOLERANCE_PS) \
  CHECK_SOURCE_TOLERANCE_PS=$(HANDOFF_SOURCE_TOLERANCE_PS)

# handoff_check NAME, MODE, CORNER: one session, whose exit status it keeps.
# Its lines are printed at once, so that parallel runs do not mix them.
handoff_check = ( log=$(call handoff_dir,$(1))/$(1)_$(2)_check_$(3).log; \
  $(call handoff_check_env,$(1),$(2)) CHECK_CORNER=$(3) \
  CHECK_SPEFS='=$(call handoff_spef,$(1),$(3))' \
  CHECK_LIBS='$(if $(filter SS,$(3)),$(call libs_of,$(1),SLOW) $(call handoff_bank,$(1))_slow.lib,$(call libs_of,$(1),FAST) $(call handoff_bank,$(1))_fast.lib)' \
  $(handoff_sta) checks/handoff_sdc_check.tcl > $$log 2>&1; status=$$?; \
  printf 'hand-off constraints: $(1) $(2) $(3)\n%s\n' \
    "$$(grep -h '^MISS\|^FIGURE\|^Error\|^handoff_sdc_check' $$log)"; \
  exit $$status )

# Setup is judged at SS and hold at FF, each mode in a session of its own.
# Every session runs, and the target fails at the end.
$(addprefix check-handoff-sdc-,$(HANDOFF_TOPS)): check-handoff-sdc-%: $$(call handoff_sdcs,$$*)
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF, \
	  $(call handoff_check,$*,$(mode),$(corner)) || failed=1;)) \
	exit $$failed

check-handoff-sdc: $(addprefix check-handoff-sdc-,$(TOPS))

# ============================================================================
# Pin order files and their comparison
# ============================================================================

define pin_order_rule
$(call handoff_dir,$(1))/$(1)_pins.txt: flow/pin_order.py $(call handoff_final,$(1),def)
	@mkdir -p $$(dir $$@)
	python3 flow/pin_order.py $(call handoff_final,$(1),def) $$@
endef

# The derivative's bank has a pin order file of its own, against which its
# abstract is held
$(foreach top,$(HANDOFF_TOPS) moc_bank_8k,$(eval $(call pin_order_rule,$(top))))

pin_orders = $(foreach top,$(TOPS),$(call handoff_dir,$(top))/$(top)_pins.txt)

pin-orders: $(pin_orders)

check-pin-orders: $(pin_orders)
	CHECK_PINS_A=$(word 1,$(pin_orders)) CHECK_PINS_B=$(word 2,$(pin_orders)) \
	CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl \
	  | tee $(call handoff_dir,kunzite_moc_a)/kunzite_moc_a_pins_compare.log

# ============================================================================
# Failing cases
# ============================================================================

# handoff_case NAME, STATUS, COMMAND: the check must stop with STATUS, 1 for
# a miss and 2 where it cannot run. No log is kept.
define handoff_case
	@output=$$( $(3) 2>&1 ); status=$$?; \
	printf '%s\n' "$$output" | grep '^MISS\|^FIGURE\|^handoff_sdc_check\|^pin_compare'; \
	if [ $$status -eq $(2) ]; then echo "case $(1): exit $$status, as it must"; \
	else echo "case $(1): exit $$status, $(2) was expected"; exit 1; fi
endef

# handoff_case_env MODE, REPORT
handoff_case_env = CHECK_TOP=handoff_bad CHECK_MODE=$(1) CHECK_CORNER=SS \
  CHECK_LIBS='$(CASE_LIBS)' CHECK_NETLISTS=$(CASES)/handoff_bad.v \
  CHECK_SPEFS='=$(CASES)/handoff_bad.spef' CHECK_SDC=$(CASES)/handoff_bad_$(1).sdc \
  CHECK_SOURCE_SDC=$(CASES)/handoff_bad_source.sdc CHECK_REPORT=$(2) \
  CHECK_SETUP_TOLERANCE_PS=$(HANDOFF_SETUP_TOLERANCE_PS) \
  CHECK_HOLD_TOLERANCE_PS=$(HANDOFF_HOLD_TOLERANCE_PS) \
  CHECK_SOURCE_TOLERANCE_PS=$(HANDOFF_SOURCE_TOLERANCE_PS)

check-cases-handoff:
	$(call handoff_case,handoff_slack,1, \
	  $(call handoff_case_env,func,$(CASES)/handoff_bad_report.json) \
	  $(handoff_sta) checks/handoff_sdc_check.tcl)
	$(call handoff_case,handoff_plain,1, \
	  $(call handoff_case_env,shift,$(CASES)/handoff_bad_report.json) \
	  $(handoff_sta) checks/handoff_sdc_check.tcl)
	$(call handoff_case,handoff_report,2, \
	  $(call handoff_case_env,func,$(CASES)/handoff_no_report.json) \
	  $(handoff_sta) checks/handoff_sdc_check.tcl)
	$(call handoff_case,pin_order,1, \
	  CHECK_PINS_A=$(CASES)/pin_order_a.txt CHECK_PINS_B=$(CASES)/pin_order_b.txt \
	  CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl)
