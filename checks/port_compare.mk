# ----------------------------------------------------------------------------
# port_compare.mk: release 2.0 against release 1.2 at the top's ports
# ----------------------------------------------------------------------------

PORT_OUT       := $(BUILD)/port_compare
PORT_REF_SRC   := $(PORT_OUT)/reference/src
PORT_REFERENCE := $(PORT_OUT)/reference/obj/Vkunzite_moc_tb
PORT_CANDIDATE := $(PORT_OUT)/r2/obj/Vkunzite_moc_tb
PORT_BAD       := $(PORT_OUT)/bad

.PHONY: check-r2-ports check-cases-port-compare

# ============================================================================
# Runs
# ============================================================================

# The bench runs of tb.mk, and the steps of releases 1.1 and 1.2 that the
# design description adds to four of them
PORT_RUNS := $(TB_RUNS) fusion_move_elim invalidate_hints_off axi2_move_elim \
             reset_together_hints_off

$(foreach run,$(TB_RUNS),$(eval PORT_ARGS_$(run) := $(TB_ARGS_$(run))))
PORT_ARGS_fusion_move_elim         := $(TB_ARGS_fusion) +then=move_elim
PORT_ARGS_invalidate_hints_off     := $(TB_ARGS_invalidate) +then=hints_off
PORT_ARGS_axi2_move_elim           := $(TB_ARGS_axi2) +then=move_elim
PORT_ARGS_reset_together_hints_off := $(TB_ARGS_reset_together) +then=hints_off

PORT_CASE_RUNS := workload random

# port_runs FILE, RUNS: one line for each run, name then plusargs
port_runs = mkdir -p $(dir $(1)) && : > $(1) $(foreach run,$(2),&& echo '$(run) $(PORT_ARGS_$(run))' >> $(1))

# ============================================================================
# Bench builds, the locked bench with the trace module beside it
# ============================================================================

# port_json DESIGN, EXPRESSION: a list from the design description
port_json = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))

# port_files DESIGN: sources in the order of tb.mk
port_files = $(call port_json,$(1),design["files"]) $(wildcard sim/*.sv) \
             $(call port_json,$(1),design["bench"]["files"])

# port_build FOLDER, FILES: the binary is touched, since the compiler leaves
# it as it was when the sources changed only in date
define port_build
	@mkdir -p $(1)
	verilator $(TB_VERILATOR_FLAGS) --prefix Vkunzite_moc_tb --Mdir $(1)/obj \
	  $(2) checks/port_trace.sv > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)
	@touch $(1)/obj/Vkunzite_moc_tb
endef

# port_sources FOLDER, FILES: hashes of every source of a build, rewritten
# only when one of them changes
define port_sources
	@mkdir -p $(1)
	@sha256sum $(2) checks/port_trace.sv > $(1)/sources.want
	@if cmp -s $(1)/sources.want $(1)/sources.sha256; then rm -f $(1)/sources.want; \
	 else mv $(1)/sources.want $(1)/sources.sha256; fi
endef

# The reference is release 1.2 with the reset-entry set, which release 2.0
# carries and release 1.2 does not, run with release 2.0's bench. Release
# 1.2's own ports differ in the first cycle of every core reset, and its
# bench then reacts otherwise for the rest of the run.
port_ref_files = $(subst $(ECO2_SRC)/,$(PORT_REF_SRC)/,$(call port_files,designs/kunzite_moc_eco2.json))

$(PORT_REF_SRC).stamp: $(ECO2_SRC).stamp $(R2_SRC).stamp eco/reset_entry/rtl.patch
	@rm -rf $(PORT_REF_SRC) && mkdir -p $(dir $(PORT_REF_SRC)) && cp -r $(ECO2_SRC) $(PORT_REF_SRC)
	@patch -p1 -s -d $(PORT_REF_SRC) < eco/reset_entry/rtl.patch
	@cp $(R2_SRC)/model/moc_ref_pkg.sv $(PORT_REF_SRC)/model/
	@cp $(R2_SRC)/tb/moc_tb_pkg.sv $(R2_SRC)/tb/kunzite_moc_tb.sv $(PORT_REF_SRC)/tb/
	@touch $@

# A release's sources can be made again while its bench compiles, so the
# builds follow the hashes of their sources rather than the source stamps
$(PORT_OUT)/reference/sources.sha256: $(PORT_REF_SRC).stamp FORCE
	$(call port_sources,$(PORT_OUT)/reference,$(port_ref_files))

$(PORT_OUT)/r2/sources.sha256: $(R2_SRC).stamp FORCE
	$(call port_sources,$(PORT_OUT)/r2,$(call port_files,designs/kunzite_moc_r2.json))

$(PORT_REFERENCE): $(PORT_OUT)/reference/sources.sha256
	$(call port_build,$(PORT_OUT)/reference,$(port_ref_files))

$(PORT_CANDIDATE): $(PORT_OUT)/r2/sources.sha256
	$(call port_build,$(PORT_OUT)/r2,$(call port_files,designs/kunzite_moc_r2.json))

# ============================================================================
# Comparison
# ============================================================================

# port_check REFERENCE, CANDIDATE, RUNS, FOLDER
port_check = CHECK_REFERENCE=$(1) CHECK_CANDIDATE=$(2) CHECK_LABELS='1.2 2.0' \
             CHECK_RUNS=$(3) CHECK_COMMON='+verilator+seed+1 $(TB_PERIOD)' CHECK_OUT=$(4) \
             CHECK_JOBS=4 python3 checks/port_compare.py

# Both builds must still match their sources and run the same bench, model
# and package
check-r2-ports: eco2-source r2-source $(PORT_REFERENCE) $(PORT_CANDIDATE)
	@sha256sum -c --quiet $(PORT_OUT)/reference/sources.sha256 $(PORT_OUT)/r2/sources.sha256 \
	   || { echo "MISS port_compare sources changed while the benches were built"; exit 1; }
	@for file in model/moc_ref_pkg.sv tb/moc_tb_pkg.sv tb/kunzite_moc_tb.sv; do \
	   cmp -s $(PORT_REF_SRC)/$$file $(R2_SRC)/$$file \
	     || { echo "MISS port_compare $$file differs between the releases"; exit 1; }; \
	 done
	@$(call port_runs,$(PORT_OUT)/runs.txt,$(PORT_RUNS))
	@$(call port_check,$(PORT_REFERENCE),$(PORT_CANDIDATE),$(PORT_OUT)/runs.txt,$(PORT_OUT)/runs)

# ============================================================================
# Failing case
# ============================================================================

# Release 2.0 with rn_ops loaded only for a group that goes out, so a cycle
# without one keeps the last group on the port where release 1.2 shows zero.
# The bench reads rn_ops only with rn_valid, so the runs still pass.
$(PORT_BAD)/src.stamp: $(R2_SRC).stamp
	@rm -rf $(PORT_BAD) && mkdir -p $(PORT_BAD) && cp -r $(R2_SRC)/. $(PORT_BAD)/
	@sed -i 's/^\( *\)rn_ops   <= group_ops;/\1if (skid_valid || incoming) rn_ops <= group_ops;/' \
	  $(PORT_BAD)/rtl/moc_select.sv
	@grep -q 'if (skid_valid || incoming) rn_ops <= group_ops;' $(PORT_BAD)/rtl/moc_select.sv \
	  || (echo "port_compare: the rn_ops load in moc_select.sv was not found"; false)
	@touch $@

$(PORT_BAD)/obj/Vkunzite_moc_tb: $(PORT_BAD)/src.stamp designs/kunzite_moc_r2.json checks/port_trace.sv $(wildcard sim/*.sv)
	$(call port_build,$(PORT_BAD),$(subst $(R2_SRC)/,$(PORT_BAD)/,$(call port_files,designs/kunzite_moc_r2.json)))

check-cases-port-compare: $(PORT_REFERENCE) $(PORT_BAD)/obj/Vkunzite_moc_tb
	@$(call port_runs,$(PORT_BAD)/runs.txt,$(PORT_CASE_RUNS))
	$(call expect_miss,port_compare, \
	  $(call port_check,$(PORT_REFERENCE),$(PORT_BAD)/obj/Vkunzite_moc_tb,$(PORT_BAD)/runs.txt,$(PORT_BAD)/runs))
