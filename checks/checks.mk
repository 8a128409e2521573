# ----------------------------------------------------------------------------
# checks.mk: the project's own layout checks and their failing cases
# ----------------------------------------------------------------------------

CHECKS_OUT    := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_LEFS    := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
STRIP_UM      := 10
BANKS         := u_bank0 u_bank1 u_bank2 u_bank3
TOPS          := kunzite_moc_a kunzite_moc_b

# Stage whose DEF is held to the floorplan, the final stage, and the bank's
# abstract at the top
FLOORPLAN_STAGE ?= scan_stitch
FINAL_STAGE     ?= finish

# bank_of NAME: the partition that a top of that release holds, or the
# bank itself; bank_lef NAME: that partition's abstract
bank_of  = $(if $(filter %_r2,$(1)),moc_bank_r2,$(if $(filter %_1g,$(1)),moc_bank_1g,$(if $(filter %_8k,$(1)),moc_bank_8k,moc_bank)))
bank_lef = $(BUILD)/$(call bank_of,$(1))/$(call bank_of,$(1)).lef

# grade_of NAME: _r2, _1g or _8k for a level of release 2.0, of the 1 GHz
# grade or of release 4.0, whose constraints are their own; top_sdc NAME,
# MODE: a top's sign-off constraints of one mode
grade_of = $(if $(filter %_r2,$(1)),_r2,$(if $(filter %_1g,$(1)),_1g,$(if $(filter %_8k,$(1)),_8k)))
top_sdc  = constraints/kunzite_moc$(call grade_of,$(1))_$(2).sdc

# check_lefs NAME: the kit's views with the level's own SRAM; sram_env NAME:
# the SRAM that the floorplan check counts, where the level names its own
check_lefs = $(TECH_LEF) $(CELL_LEF) $(call sram_lef_of,$(1))
sram_env   = $(if $($(1)_SRAM_LEF),CHECK_SRAM=$(basename $(notdir $($(1)_SRAM_LEF))))

# final_file NAME, SUFFIX: the final layout's DEF, netlist or parasitics
final_file = $(BUILD)/$(1)/$(FINAL_STAGE).$(2)

openroad_check = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
sta_check      = sta -no_splash -exit

.PHONY: checks check-floorplan check-cells check-pins check-clock check-flat check-cases
.PHONY: check-scan check-reset-x check-cases-scan check-cases-reset-x

checks: check-floorplan check-cells check-pins check-clock check-flat

# ============================================================================
# Floorplan and cells
# ============================================================================

# floorplan_env LEVEL, NAME: placed DEF and settings of one layout
floorplan_env = CHECK_LEVEL=$(1) CHECK_LAYOUT=$(BUILD)/$(2)/$(FLOORPLAN_STAGE).def \
                CHECK_SETTINGS=$(or $($(2)_SETTINGS),flow/$(2)/settings.tcl) $(call sram_env,$(2)) \
                CHECK_LEFS='$(call check_lefs,$(2)) $(if $(filter kunzite_moc,$(1)),$(call bank_lef,$(2)))'

check-floorplan-bank:
	@mkdir -p $(CHECKS_OUT)
	$(call floorplan_env,moc_bank,moc_bank) $(openroad_check) checks/floorplan_check.tcl \
	  | tee $(CHECKS_OUT)/floorplan_moc_bank.log

check-floorplan-bank-r2:
	@mkdir -p $(CHECKS_OUT)
	$(call floorplan_env,moc_bank,moc_bank_r2) $(openroad_check) checks/floorplan_check.tcl \
	  | tee $(CHECKS_OUT)/floorplan_moc_bank_r2.log

check-floorplan-bank-1g:
	@mkdir -p $(CHECKS_OUT)
	$(call floorplan_env,moc_bank,moc_bank_1g) $(openroad_check) checks/floorplan_check.tcl \
	  | tee $(CHECKS_OUT)/floorplan_moc_bank_1g.log

check-floorplan-%:
	@mkdir -p $(CHECKS_OUT)
	$(call floorplan_env,kunzite_moc,$*) $(openroad_check) checks/floorplan_check.tcl \
	  | tee $(CHECKS_OUT)/floorplan_$*.log

check-floorplan: check-floorplan-bank $(addprefix check-floorplan-,$(TOPS))

check-cells-%:
	@mkdir -p $(CHECKS_OUT)
	CHECK_LAYOUT=$(call final_file,$*,def) \
	CHECK_LEFS='$(call check_lefs,$*) $(if $(filter kunzite_moc_%,$*),$(call bank_lef,$*))' \
	  $(openroad_check) checks/cell_share.tcl | tee $(CHECKS_OUT)/cells_$*.log

check-cells: check-cells-moc_bank $(addprefix check-cells-,$(TOPS))

# ============================================================================
# Pins of the two revisions
# ============================================================================

check-pins:
	@mkdir -p $(CHECKS_OUT)
	CHECK_DEF_A=$(call final_file,kunzite_moc_a,def) \
	CHECK_DEF_B=$(call final_file,kunzite_moc_b,def) \
	CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl | tee $(CHECKS_OUT)/pins.log

# ============================================================================
# Clock tree and flat timing
# ============================================================================

# level_env NAME, MODE: one level alone, or a top flat with its banks. One
# extraction serves every corner, since the kit has a single set of rules.
level_env = CHECK_MODE=$(2) \
  $(if $(filter moc_bank%,$(1)), \
    CHECK_TOP=moc_bank CHECK_SDC=constraints/$(1)_$(2).sdc \
    CHECK_NETLISTS=$(call final_file,$(1),v) \
    CHECK_SPEFS='=$(call final_file,$(1),spef)', \
    CHECK_TOP=kunzite_moc CHECK_SDC=$(call top_sdc,$(1),$(2)) \
    CHECK_NETLISTS='$(call final_file,$(call bank_of,$(1)),v) $(call final_file,$(1),v)' \
    CHECK_SPEFS='=$(call final_file,$(1),spef) \
      $(foreach bank,$(BANKS),$(bank)=$(call final_file,$(call bank_of,$(1)),spef))')

# run_each SCRIPT, NAME, CORNERS: every corner and mode, failing at the end.
# The corners run side by side, one timer each, and the modes of a corner in
# turn; the results are printed in a fixed order once all have ended.
define run_each
	@mkdir -p $(CHECKS_OUT)
	@failed=0; pids=; \
	for corner in $(3); do \
	  ( status=0; \
	    case $$corner in \
	      SS) libs='$(call libs_of,$(2),SLOW)' ;; TT) libs='$(call libs_of,$(2),TYPICAL)' ;; \
	      FF) libs='$(call libs_of,$(2),FAST)' ;; \
	    esac; \
	    for mode in func shift; do \
	      log=$(CHECKS_OUT)/$(basename $(notdir $(1)))_$(2)_$${mode}_$${corner}.log; \
	      $(call level_env,$(2),$$mode) CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        $(sta_check) $(1) > $$log 2>&1 || status=1; \
	    done; \
	    exit $$status ) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $(3); do for mode in func shift; do \
	  grep -h '^MISS\|^FIGURE\|^Error\|^[a-z_]*\.tcl: ' \
	    $(CHECKS_OUT)/$(basename $(notdir $(1)))_$(2)_$${mode}_$${corner}.log; \
	done; done; \
	exit $$failed
endef

check-clock-%:
	$(call run_each,checks/clock_check.tcl,$*,SS TT FF)

check-clock: check-clock-moc_bank $(addprefix check-clock-,$(TOPS))

check-flat-%:
	$(call run_each,checks/flat_timing.tcl,$*,SS FF)

check-flat: $(addprefix check-flat-,$(TOPS))

# ============================================================================
# Failing cases
# ============================================================================

# Each check must stop with a miss (exit 1) on its bad input in tests/cases.
# expect_miss NAME, COMMAND
define expect_miss
	@mkdir -p $(CHECKS_OUT)
	@log=$(CHECKS_OUT)/case_$(1).log; \
	( $(2) ) > $$log 2>&1; status=$$?; \
	grep -h '^MISS\|^FIGURE' $$log; \
	if [ $$status -eq 1 ]; then echo "case $(1): fails as it must"; \
	else echo "case $(1): exit $$status, a miss (exit 1) was expected"; exit 1; fi
endef

CASES := tests/cases
CASE_LIBS := $(filter %INVBUF_LVT_SS_nldm_220122.lib.gz %SEQ_LVT_SS_nldm_220123.lib,$(LIBS_SLOW))

check-cases:
	$(call expect_miss,floorplan, \
	  CHECK_LEVEL=moc_bank CHECK_LAYOUT=$(CASES)/floorplan_bank_bad.def \
	  CHECK_SETTINGS=$(CASES)/floorplan_bank_bad_settings.tcl CHECK_LEFS='$(CHECK_LEFS)' \
	  $(openroad_check) checks/floorplan_check.tcl)
	$(call expect_miss,floorplan_top, \
	  CHECK_LEVEL=kunzite_moc CHECK_LAYOUT=$(CASES)/floorplan_top_bad.def \
	  CHECK_SETTINGS=flow/kunzite_moc/settings_b.tcl CHECK_LEFS='$(CHECK_LEFS)' \
	  $(openroad_check) checks/floorplan_check.tcl)
	$(call expect_miss,clock, \
	  CHECK_TOP=clock_bad CHECK_CORNER=SS CHECK_MODE=func CHECK_LIBS='$(CASE_LIBS)' \
	  CHECK_NETLISTS=$(CASES)/clock_bad.v CHECK_SDC=$(CASES)/clock_bad.sdc \
	  CHECK_SPEFS='=$(CASES)/clock_bad.spef' $(sta_check) checks/clock_check.tcl)
	$(call expect_miss,cells, \
	  CHECK_LAYOUT=$(CASES)/cell_share_bad.def CHECK_LEFS='$(CHECK_LEFS)' \
	  $(openroad_check) checks/cell_share.tcl)
	$(call expect_miss,pins, \
	  CHECK_DEF_A=$(CASES)/pin_compare_a.def CHECK_DEF_B=$(CASES)/pin_compare_b.def \
	  CHECK_STRIP_UM=$(STRIP_UM) tclsh checks/pin_compare.tcl)
	$(call expect_miss,flat, \
	  CHECK_TOP=flat_bad CHECK_CORNER=SS CHECK_MODE=func CHECK_LIBS='$(CASE_LIBS)' \
	  CHECK_NETLISTS=$(CASES)/flat_bad.v CHECK_SDC=$(CASES)/flat_bad.sdc \
	  CHECK_SPEFS='=$(CASES)/flat_bad_top.spef u_block=$(CASES)/flat_bad_block.spef' \
	  $(sta_check) checks/flat_timing.tcl)

# ============================================================================
# Scan shift
# ============================================================================

# Stages whose netlists shift, and the shift clock of the shift constraints.
# A top reads the bank's final netlist for its four banks. Verilator runs
# every chain in two states, and the simulator of tools/tools.mk (SIMULATE)
# again in four states where it is named.
SCAN_STAGES    ?= scan_stitch $(FINAL_STAGE)
SCAN_PERIOD_PS := 10000
SCAN_OUT       := $(CHECKS_OUT)/scan

# scan_env NAME, STAGE
scan_env = CHECK_TOP=$(or $($(1)_TOP),$(1)) CHECK_LIBS='$(call libs_of,$(1),SLOW)' \
  CHECK_NETLISTS="$(strip $(if $(filter moc_bank%,$(1)),,$(call final_file,$(call bank_of,$(1)),v)) $(BUILD)/$(1)/$(2).v)" \
  CHECK_OUT=$(SCAN_OUT)/$(1)_$(2) CHECK_PERIOD_PS=$(SCAN_PERIOD_PS) CHECK_THREADS=$(CHECK_THREADS) \
  SIMULATE='$(SIMULATE)'

check-scan-%:
	@mkdir -p $(SCAN_OUT)
	@failed=0; \
	for stage in $(SCAN_STAGES); do \
	  log=$(SCAN_OUT)/$*_$$stage.log; \
	  echo "scan shift: $* $$stage"; \
	  $(call scan_env,$*,$$stage) python3 checks/scan_shift.py > $$log 2>&1 || failed=1; \
	  grep -h '^MISS\|^FIGURE\|^scan_shift' $$log; \
	done; \
	exit $$failed

check-scan: check-scan-moc_bank $(addprefix check-scan-,$(TOPS))

# ============================================================================
# Reset from an unknown state
# ============================================================================

RESET_X_OUT := $(CHECKS_OUT)/reset_x
RESET_X_RTL := $(kunzite_moc_RTL) $(wildcard sim/*.sv)

# The simulator's command line is SIMULATE, from tools/tools.mk
check-reset-x:
	@mkdir -p $(RESET_X_OUT)
	CHECK_FILES='$(RESET_X_RTL)' CHECK_OUT=$(RESET_X_OUT)/rtl SIMULATE='$(SIMULATE)' \
	  bash checks/reset_x.sh | tee $(RESET_X_OUT)/rtl.log

# A top's synthesized netlist, with the bank's final netlist
RESET_X_STAGE ?= synth

# pkg_of NAME: the sizes package of a level's netlist. Release 4.0's sets
# widen the ports, and every other release keeps the frozen package.
pkg_of = $(if $(filter %_8k,$(1)),$(K8_SRC)/rtl/moc_pkg.sv,rtl/moc_pkg.sv)

check-reset-x-%:
	@mkdir -p $(RESET_X_OUT)
	CHECK_FILES='$(call pkg_of,$*) $(call final_file,$(call bank_of,$*),v) $(BUILD)/$*/$(RESET_X_STAGE).v' \
	CHECK_LIBS='$(call libs_of,$*,SLOW)' CHECK_OUT=$(RESET_X_OUT)/$*_$(RESET_X_STAGE) SIMULATE='$(SIMULATE)' \
	  bash checks/reset_x.sh | tee $(RESET_X_OUT)/$*_$(RESET_X_STAGE).log

# ============================================================================
# Failing cases of the scan and reset checks
# ============================================================================

check-cases-scan:
	$(call expect_miss,scan, \
	  CHECK_TOP=scan_shift_bad CHECK_NETLISTS=$(CASES)/scan_shift_bad.v CHECK_LIBS='$(LIBS_SLOW)' \
	  CHECK_OUT=$(SCAN_OUT)/case CHECK_PERIOD_PS=$(SCAN_PERIOD_PS) CHECK_THREADS=$(CHECK_THREADS) \
	  SIMULATE='$(SIMULATE)' python3 checks/scan_shift.py)

check-cases-reset-x:
	$(call expect_miss,reset_x, \
	  CHECK_FILES='$(RESET_X_RTL)' CHECK_PATCH=$(CASES)/reset_x_bad_csr.patch \
	  CHECK_OUT=$(RESET_X_OUT)/case SIMULATE='$(SIMULATE)' bash checks/reset_x.sh)
