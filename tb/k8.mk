# ----------------------------------------------------------------------------
# k8.mk: release 4.0 capacity runs and their bad copies
# ----------------------------------------------------------------------------

TB_K8 := $(BUILD)/tb8k

# Kit cell models and the SRAM model with the clocking rule, as sign-off
# takes them for the derivative
TB_K8_MODELS := $(filter-out sim/fakeram7_128x64.sv,$(wildcard sim/*.sv)) sim/gated/sram_rule_pkg.sv \
                sim/gated/fakeram_256x64.sv

TB_K8_RTL_bank := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moc_bank_8k.json"))["files"]))')
TB_K8_RTL_top  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/kunzite_moc_8k.json"))["files"]))')
TB_K8_DEFINES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/kunzite_moc_8k.json"))["bench"].get("defines", [])))')
TB_K8_TB_bank  := model/moc_ref_pkg.sv tb/moc_bank_tb.sv
TB_K8_TB_top   := model/moc_ref_pkg.sv tb/moc_tb_pkg.sv tb/kunzite_moc_tb.sv
TB_K8_TOP_bank := moc_bank_tb
TB_K8_TOP_top  := kunzite_moc_tb

# tb_k8_files BENCH, SOURCES: the bench and its design, from one copy of the
# derivative's sources
tb_k8_files = $(patsubst $(K8_SRC)/%,$(2)/%,$(TB_K8_RTL_$(1))) $(TB_K8_MODELS) \
              $(addprefix $(2)/,$(TB_K8_TB_$(1)))

# ============================================================================
# Copies
# ============================================================================

# The good copy is the derivative's sources as they are. Each bad copy is
# that copy with one patch of tests/cases on top.
TB_K8_CASES := sram_addr7 valid_index

# Benches that each copy is run in. The valid bits are not in the
# partition, so the valid-index copy is judged at the top alone.
TB_K8_BENCHES_good        := bank top
TB_K8_BENCHES_sram_addr7  := bank top
TB_K8_BENCHES_valid_index := top

TB_K8_DIR_good   := $(TB_K8)/good
TB_K8_SRC_good   := $(K8_SRC)
TB_K8_STAMP_good := $(K8_SRC).stamp

$(foreach case,$(TB_K8_CASES), \
  $(eval TB_K8_DIR_$(case)   := $(TB_K8)/cases/$(case)) \
  $(eval TB_K8_SRC_$(case)   := $(TB_K8)/cases/$(case)/src) \
  $(eval TB_K8_STAMP_$(case) := $(TB_K8)/cases/$(case)/src.stamp))

$(TB_K8)/cases/%/src.stamp: $(K8_SRC).stamp tests/cases/capacity_%.patch
	@rm -rf $(TB_K8)/cases/$*/src && mkdir -p $(TB_K8)/cases/$*
	@cp -r $(K8_SRC) $(TB_K8)/cases/$*/src
	patch -p1 -s -d $(TB_K8)/cases/$*/src < tests/cases/capacity_$*.patch
	@touch $@

# ============================================================================
# Bench builds
# ============================================================================

# The options are those of the top bench's own build. A bench's main process
# becomes one C++ function of about half a million lines, which takes the
# compiler over a quarter of an hour to optimise, so the benches are compiled
# without optimisation. A capacity run still ends within a second.
TB_K8_FLAGS := $(TB_VERILATOR_FLAGS) $(addprefix -D,$(TB_K8_DEFINES)) \
               -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'

tb_k8_binary = $(TB_K8_DIR_$(1))/$(2)/V$(TB_K8_TOP_$(2))

# tb_k8_build COPY, BENCH
define tb_k8_build
$(call tb_k8_binary,$(1),$(2)): $(TB_K8_STAMP_$(1)) $(TB_K8_MODELS) tb/k8.mk
	@rm -rf $(TB_K8_DIR_$(1))/$(2) && mkdir -p $(TB_K8_DIR_$(1))/$(2)
	verilator $(TB_K8_FLAGS) --top-module $(TB_K8_TOP_$(2)) --Mdir $(TB_K8_DIR_$(1))/$(2) \
	  $(call tb_k8_files,$(2),$(TB_K8_SRC_$(1))) > $(TB_K8_DIR_$(1))/build_$(2).log 2>&1 \
	  || (tail -20 $(TB_K8_DIR_$(1))/build_$(2).log; false)
endef
$(foreach copy,good $(TB_K8_CASES), \
  $(foreach bench,$(TB_K8_BENCHES_$(copy)),$(eval $(call tb_k8_build,$(copy),$(bench)))))

# ============================================================================
# Capacity runs
# ============================================================================

# tb_k8_verdict COPY, BENCH: the capacity run's last line, which is BENCH
# PASS or BENCH FAIL when the run came to a verdict
tb_k8_log     = $(TB_K8_DIR_$(1))/capacity_$(2).log
tb_k8_verdict = $(call tb_k8_binary,$(1),$(2)) +verilator+seed+1 +test=capacity $(TB_PERIOD) \
                  > $(call tb_k8_log,$(1),$(2)) 2>&1; \
                grep -v '^- ' $(call tb_k8_log,$(1),$(2)) | grep -v '^$$' | tail -1

tb_k8_binaries = $(foreach copy,$(1),$(foreach bench,$(TB_K8_BENCHES_$(copy)),$(call tb_k8_binary,$(copy),$(bench))))

.PHONY: bench-capacity-8k check-cases-capacity

# Both benches on the good copy
bench-capacity-8k: $(call tb_k8_binaries,good)
	@status=0; \
	 $(foreach bench,$(TB_K8_BENCHES_good), \
	   verdict=$$($(call tb_k8_verdict,good,$(bench))); \
	   grep -h '^capacity' $(call tb_k8_log,good,$(bench)); \
	   if [ "$$verdict" = "BENCH PASS" ]; then echo "capacity $(bench): pass"; \
	   else grep -h '^ERROR' $(call tb_k8_log,good,$(bench)) | head -5; \
	        echo "capacity $(bench): FAIL ($(call tb_k8_log,good,$(bench)))"; status=1; fi;) \
	 exit $$status

# tb_k8_expect_fail CASE, BENCH: a pass, or a run without a verdict, is a miss
tb_k8_expect_fail = verdict=$$($(call tb_k8_verdict,$(1),$(2))); \
  if [ "$$verdict" = "BENCH FAIL" ]; then \
    grep -h '^ERROR' $(call tb_k8_log,$(1),$(2)) | head -1; \
    echo "case capacity_$(1) $(2): fails as it must"; \
  elif [ "$$verdict" = "BENCH PASS" ]; then \
    echo "MISS case capacity_$(1) $(2): passed, a failing run was expected"; status=1; \
  else \
    echo "MISS case capacity_$(1) $(2): no verdict, see $(call tb_k8_log,$(1),$(2))"; status=1; \
  fi;

# Each bad copy must fail the capacity run of every bench that holds its
# change, and the good copy must pass both
check-cases-capacity: bench-capacity-8k $(call tb_k8_binaries,$(TB_K8_CASES))
	@status=0; \
	 $(foreach case,$(TB_K8_CASES),$(foreach bench,$(TB_K8_BENCHES_$(case)),$(call tb_k8_expect_fail,$(case),$(bench)))) \
	 exit $$status
