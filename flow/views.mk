# ----------------------------------------------------------------------------
# views.mk: hand-off views of every level
# ----------------------------------------------------------------------------

# The tops' views are read from the final layouts under VIEWS_SRC and
# written to NAME/views under VIEWS_OUT. Both are the build folder unless
# make is given others, such as a frozen copy of earlier layouts.
VIEWS_SRC    ?= $(BUILD)
VIEWS_OUT    ?= $(BUILD)
VIEW_CORNERS := slow typical fast
corner_slow    := SS
corner_typical := TT
corner_fast    := FF

# The chip's grid meets the top's on its M9 straps
SUPPLY_LAYER := M9

.PHONY: views views-top-a views-top-b

views:       views-bank views-top-a views-top-b
views-top-a: $(VIEWS_OUT)/kunzite_moc_a/views.stamp
views-top-b: $(VIEWS_OUT)/kunzite_moc_b/views.stamp

# ============================================================================
# Views of a top
# ============================================================================

# view_layout NAME: the layout's own stages, where the views read the build
view_layout = $(if $(filter $(BUILD),$(VIEWS_SRC)),$(BUILD)/$(1)/finish.stamp $(BUILD)/$(1)/gds.stamp)

# link_view FILE, VIEW: a hard link, or a copy where the folders lie on two
# file systems
link_view = ( ln -fL $(1) $(2) 2>/dev/null || cp -L $(1) $(2) )

# Abstract and timing models come from the router, one session a corner.
# The GDS and netlist are the final layout's own. The parasitics of each
# corner are those that sign-off extracted for it, so a top's views follow
# its sign-off run.
define top_views
$(VIEWS_OUT)/$(1)/views.stamp: $(call view_layout,$(1)) $$(if $$(filter %_r2,$(1)),$$(bank_r2_views),$$(if $$(filter %_1g,$(1)),$$(bank_1g_views),$$(if $$(filter %_8k,$(1)),$$(bank_8k_views),$$(bank_views)))) FORCE
	$$(call run_stage,$$@,$(addprefix $(VIEWS_SRC)/$(1)/,finish.odb finish.spef finish.v $(1).gds) \
	  $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef) \
	  flow/common.tcl flow/views.tcl $$(call settings_of,$(1)) $$($(1)_SDC) $$($(1)_INPUTS), \
	  rm -rf $(VIEWS_OUT)/$(1)/views && \
	  $$(call views,$(1),FLOW_RESULTS=$(VIEWS_SRC)/$(1) FLOW_VIEWS=$(VIEWS_OUT)/$(1)/views \
	    FLOW_SUPPLY_LAYER=$(SUPPLY_LAYER)) && \
	  $$(call link_view,$(VIEWS_SRC)/$(1)/$(1).gds,$(VIEWS_OUT)/$(1)/views/$(1).gds) && \
	  $$(call link_view,$(VIEWS_SRC)/$(1)/finish.v,$(VIEWS_OUT)/$(1)/views/$(1).v) && \
	  $$(foreach corner,$(VIEW_CORNERS), \
	    $$(call link_view,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$$(corner_$$(corner)).spef,$(VIEWS_OUT)/$(1)/views/$(1)_$$(corner).spef) &&) \
	  true)
endef

$(foreach top,$(TOPS) $(ECO_TOPS) $(SPARE_TOPS) $(METAL_TOPS) $(R2_TOPS) $(G1_TOPS) $(K8_TOPS),$(eval $(call top_views,$(top))))

# ============================================================================
# Timing models against the routed tops
# ============================================================================

LIBERTY_OUT := $(CHECKS_OUT)/liberty

view_libs_slow    := $(LIBS_SLOW)
view_libs_typical := $(LIBS_TYPICAL)
view_libs_fast    := $(LIBS_FAST)

# liberty_env NAME, CORNER: a routed top with the bank's models, and the
# top's own model, at one corner
liberty_env = CHECK_TOP=$(or $($(1)_TOP),$(1)) CHECK_CORNER=$(2) \
  CHECK_LIBS='$(view_libs_$(2))' CHECK_MACRO_LIBS='$(if $(filter %_r2,$(1)),$(bank_r2_view_$(2)),$(if $(filter %_1g,$(1)),$(bank_1g_view_$(2)),$(bank_view_$(2))))' \
  CHECK_NETLIST=$(VIEWS_SRC)/$(1)/finish.v CHECK_SPEF=$(VIEWS_SRC)/$(1)/finish.spef \
  CHECK_SDC=$($(1)_SDC) CHECK_MODEL=$(VIEWS_OUT)/$(1)/views/$(1)_$(2).lib \
  CHECK_OUT=$(LIBERTY_OUT)/$(1)_$(2)

# liberty_run ENV: the layout's side, then the model's, of one corner
liberty_run = $(1) CHECK_SIDE=layout $(sta_check) checks/liberty_check.tcl && \
              $(1) CHECK_SIDE=model $(sta_check) checks/liberty_check.tcl

.PHONY: check-liberty check-cases-liberty $(addprefix check-liberty-,$(TOPS) $(ECO_TOPS) $(SPARE_TOPS) $(METAL_TOPS) $(R2_TOPS) $(G1_TOPS))

check-liberty: $(addprefix check-liberty-,$(TOPS))

# The corners run side by side, every corner runs after a miss, the results
# are printed in a fixed order once all have ended, and the target fails at
# the end
$(addprefix check-liberty-,$(TOPS) $(ECO_TOPS) $(SPARE_TOPS) $(METAL_TOPS) $(R2_TOPS) $(G1_TOPS)): check-liberty-%:
	@mkdir -p $(LIBERTY_OUT)
	@failed=0; pids=; \
	$(foreach corner,$(VIEW_CORNERS), \
	  ( $(call liberty_run,$(call liberty_env,$*,$(corner))) ) > $(LIBERTY_OUT)/$*_$(corner).log 2>&1 & \
	  pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	$(foreach corner,$(VIEW_CORNERS), \
	  echo "timing model: $* $(corner)"; \
	  grep -h '^MISS\|^FIGURE\|^corner \|^$(corner) \|^liberty_check' $(LIBERTY_OUT)/$*_$(corner).log;) \
	cat $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_OUT)/$*_$(corner).log) \
	  | awk '/^FIGURE liberty_[a-z]*_worst_ps/ { if ($$3 > worst) worst = $$3 } \
	         END { printf "FIGURE liberty_worst_$*_ps %.1f\n", worst }'; \
	exit $$failed

# Failing cases: a model that misstates two inputs of a small block, and a
# corner without a model
check-cases-liberty:
	$(call expect_miss,liberty, \
	  $(call liberty_run,$(call liberty_case_env,slow)))
	$(call expect_miss,liberty_corner, \
	  $(call liberty_run,$(call liberty_case_env,fast)))

# liberty_case_env CORNER: the small block, read with slow cells at both
# corners, since only the model's name follows the corner
liberty_case_env = CHECK_TOP=liberty_bad CHECK_CORNER=$(1) CHECK_LIBS='$(CASE_LIBS)' \
  CHECK_MACRO_LIBS= CHECK_NETLIST=$(CASES)/liberty_bad.v CHECK_SPEF=$(CASES)/liberty_bad.spef \
  CHECK_SDC=$(CASES)/liberty_bad.sdc CHECK_MODEL=$(CASES)/liberty_bad_$(1).lib \
  CHECK_OUT=$(LIBERTY_OUT)/case_$(1)
