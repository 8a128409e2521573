# ----------------------------------------------------------------------------
# tb.mk: build and runs of the top-level testbench
# ----------------------------------------------------------------------------

TB_BUILD := $(BUILD)/tb

# Sources in the order of the design description, then the kit cell models
TB_DESIGN := designs/kunzite_moc.json
TB_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TB_DESIGN)"))["files"]))')
TB_FILES  := $(TB_RTL) $(wildcard sim/*.sv) model/moc_ref_pkg.sv tb/moc_tb_pkg.sv tb/kunzite_moc_tb.sv

# ============================================================================
# Runs
# ============================================================================

# One entry for each run of the sign-off bench list, name and plusargs
TB_RUNS := workload random random2 fusion split invalidate collide axi axi2 \
           reset_alone reset_together reset_crossing

TB_ARGS_workload       := +test=workload
TB_ARGS_random         := +test=random +seed=1
TB_ARGS_random2        := +test=random +seed=2
TB_ARGS_fusion         := +test=fusion
TB_ARGS_split          := +test=split +then=fuse_window
TB_ARGS_invalidate     := +test=invalidate
TB_ARGS_collide        := +test=collide +then=enable_hold
TB_ARGS_axi            := +test=axi +seed=1
TB_ARGS_axi2           := +test=axi +seed=2
TB_ARGS_reset_alone    := +test=reset_alone
TB_ARGS_reset_together := +test=reset_together
TB_ARGS_reset_crossing := +test=reset_crossing

TB_PERIOD := +period_ns=1.25

# ============================================================================
# Verilator, with the options of the sign-off bench build
# ============================================================================

TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                      --x-initial unique --x-assign unique --output-groups 4 \
                      --output-split-cfuncs 1000 -j 4 -O1

TB_BINARY := $(TB_BUILD)/obj/Vkunzite_moc_tb

.PHONY: bench bench-build $(addprefix bench-,$(TB_RUNS)) bench-sim $(addprefix bench-sim-,$(TB_RUNS))

$(TB_BINARY): $(TB_FILES) $(TB_DESIGN)
	@mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) --top-module kunzite_moc_tb --Mdir $(TB_BUILD)/obj \
	  $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || (tail -20 $(TB_BUILD)/build.log; false)

bench-build: $(TB_BINARY)

# A run passes when its last line is BENCH PASS
define tb_run
bench-$(1): $(TB_BINARY)
	@$(TB_BINARY) +verilator+seed+1 $(TB_ARGS_$(1)) $(TB_PERIOD) > $(TB_BUILD)/$(1).log 2>&1; \
	 grep -v '^- ' $(TB_BUILD)/$(1).log | grep -v '^$$$$' | tail -1 | grep -qx 'BENCH PASS' \
	   && echo "$(1): pass" || (grep -E '^(ERROR|FIGURE)' $(TB_BUILD)/$(1).log | head -5; \
	   echo "$(1): FAIL ($(TB_BUILD)/$(1).log)"; false)
endef
$(foreach run,$(TB_RUNS),$(eval $(call tb_run,$(run))))

# Every run, then one summary line
bench: $(TB_BINARY)
	@passed=0; failed=0; \
	 for run in $(TB_RUNS); do \
	   if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s --no-print-directory bench-$$run; then passed=$$((passed + 1)); \
	   else failed=$$((failed + 1)); fi; \
	 done; \
	 echo "bench: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

# ============================================================================
# The simulator, whose command line tools/tools.mk gives as SIMULATE
# ============================================================================

$(TB_BUILD)/files.f: $(TB_DESIGN) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_FILES) > $@

define tb_sim_run
bench-sim-$(1): $(TB_BUILD)/files.f
	@test -n "$(SIMULATE)" || (echo "SIMULATE is not set: tools/tools.mk names the simulator"; false)
	@$(SIMULATE) -f $(TB_BUILD)/files.f --top kunzite_moc_tb --seed 1 --timescale 1ns/1ps \
	   $(TB_ARGS_$(1)) $(TB_PERIOD) > $(TB_BUILD)/sim_$(1).log 2>&1; \
	 tail -1 $(TB_BUILD)/sim_$(1).log | grep -qx 'BENCH PASS' \
	   && echo "$(1): pass" || (echo "$(1): FAIL ($(TB_BUILD)/sim_$(1).log)"; false)
endef
$(foreach run,$(TB_RUNS),$(eval $(call tb_sim_run,$(run))))

bench-sim: $(TB_BUILD)/files.f
	@passed=0; failed=0; \
	 for run in $(TB_RUNS); do \
	   if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s --no-print-directory bench-sim-$$run; then passed=$$((passed + 1)); \
	   else failed=$$((failed + 1)); fi; \
	 done; \
	 echo "bench-sim: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

# ============================================================================
# A bad design, which every run must fail
# ============================================================================

TB_BAD := tests/cases/kunzite_moc_never_hits.sv

$(TB_BUILD)/bad/Vkunzite_moc_tb: $(TB_BAD) model/moc_ref_pkg.sv tb/moc_tb_pkg.sv tb/kunzite_moc_tb.sv
	@mkdir -p $(TB_BUILD)/bad
	verilator $(TB_VERILATOR_FLAGS) --top-module kunzite_moc_tb --Mdir $(TB_BUILD)/bad \
	  rtl/moc_pkg.sv $(TB_BAD) model/moc_ref_pkg.sv tb/moc_tb_pkg.sv tb/kunzite_moc_tb.sv \
	  > $(TB_BUILD)/bad/build.log 2>&1 || (tail -20 $(TB_BUILD)/bad/build.log; false)

.PHONY: bench-bad
bench-bad: $(TB_BUILD)/bad/Vkunzite_moc_tb
	@$< +test=workload $(TB_PERIOD) > $(TB_BUILD)/bad/workload.log 2>&1; \
	 grep -v '^- ' $(TB_BUILD)/bad/workload.log | grep -v '^$$' | tail -1 | grep -qx 'BENCH FAIL' \
	   && echo "bench-bad: the bench fails a cache that never hits, as it must" \
	   || (echo "bench-bad: the bench passed a cache that never hits"; false)
