# ----------------------------------------------------------------------------
# tools.mk: command lines of synthesis, the router and equivalence
# ----------------------------------------------------------------------------

SYNTH_THREADS  := 4
LAYOUT_THREADS := 4
EQUIV_THREADS  := 4
EQUIV_WALL_S   := 1800

# Files whose content every stage depends on
TOOL_FILES := tools/synth.tcl $(wildcard tools/hooks/*.tcl)

# ============================================================================
# Simulation
# ============================================================================

# Four-state runs of the bench, the reset check and the scan check
SIMULATE := poppy sim --threads 4 --build-threads 4

# ============================================================================
# Synthesis
# ============================================================================

# synth DESIGN: a design that names its top module and macro views gets them
synth = SYNTH_LIBS='$(strip $(call libs_of,$(1),SLOW) $($(1)_MACRO_LIBS_SLOW))' \
        SYNTH_LEFS='$(strip $(TECH_LEF) $(CELL_LEF) $(call sram_lef_of,$(1)) $($(1)_MACRO_LEFS))' \
        SYNTH_THREADS=$(SYNTH_THREADS) \
        gatesyn tools/synth.tcl $(or $($(1)_TOP),$(1)) $(BUILD)/$(1) $($(1)_SDC) $($(1)_RTL)

# ============================================================================
# Layout
# ============================================================================

# layout DESIGN, STAGE
layout = $(call flow_env,$(1)) FLOW_HOOKS=tools/hooks \
         laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(call script_of,$(1),$(2))

# views DESIGN[, ENV]: one session for each corner, so that each view carries
# its own corner's delays alone. A top's hand-off views add ENV, which names
# the layout's folder and their own.
views = $(foreach corner,slow typical fast, \
          $(call flow_env,$(1)) FLOW_CORNER=$(corner)$(if $(2), $(2)) \
          laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/views.tcl &&) true

# check_place DESIGN, STAGE
check_place = $(call flow_env,$(1)) FLOW_STAGE=$(2) \
              laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/check_place.tcl

# equiv_netlist DESIGN, STAGE: the stage's netlist without scan outputs
equiv_netlist = $(call flow_env,$(1)) FLOW_STAGE=$(2) \
                laypnr -no_init -no_splash -exit flow/equiv_netlist.tcl

# ============================================================================
# Placement check and equivalence in CI
# ============================================================================

# ci_place DESIGN, STAGE: only the checker's exit 0 passes
define ci_place
	@echo "placement check: $(1) $(2)"
	@( $(call check_place,$(1),$(2)) ) > $(BUILD)/$(1)/logs/check_place.log 2>&1 \
	  || { grep -E "FAIL|Error" $(BUILD)/$(1)/logs/check_place.log; exit 1; }
	@grep -E "FAIL|pass" $(BUILD)/$(1)/logs/check_place.log
	@echo "equivalence: $(1) $(2) against the source"
	@( $(call equiv_netlist,$(1),$(2)) ) > $(BUILD)/$(1)/logs/equiv_netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/equiv_netlist.log; exit 1; }
	@( $(call equiv,$(1),$(2)) ) > $(BUILD)/$(1)/logs/equiv.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/equiv.log; exit 1; }
	@grep -E "Verdict" $(BUILD)/$(1)/logs/equiv.log
endef

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.

# equiv DESIGN, STAGE
equiv_dir = $(BUILD)/$(1)/equiv_$(2)
equiv = rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/in && \
        gatesyn ref --top $(or $($(1)_TOP),$(1)) $(addprefix --lib ,$(call libs_of,$(1),SLOW)) --remove-port scan_out \
          --threads $(EQUIV_THREADS) -o $(equiv_dir)/in/ref.v $($(1)_RTL) && \
        cp $(BUILD)/$(1)/$(2)_equiv.v $(equiv_dir)/in/net.v && \
        cp -r $(BUILD)/$(1)/synth_stages $(equiv_dir)/in/stages && \
        sed -e 's|@TOP@|$(or $($(1)_TOP),$(1))|' -e 's|@CLOCKS@|$($(1)_CLOCKS)|' \
            -e 's|@LIBS@|$(subst $() ,$(comma) ,$(call libs_of,$(1),SLOW))|' \
            -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
            tools/equiv_job.yaml > $(equiv_dir)/job.yaml && \
        cd $$(realpath $(equiv_dir)) && eqcheck --config job.yaml

comma := ,
