# ----------------------------------------------------------------------------
# views.mk: hand-off views of every level
# ----------------------------------------------------------------------------

# The tops' views are read from the final layouts under VIEWS_SRC and
# written to NAME/views under VIEWS_OUT. Both are the build folder unless
# make is given others, such as a frozen copy of earlier layouts.
VIEWS_SRC    ?= $(BUILD)
VIEWS_OUT    ?= $(BUILD)
VIEW_CORNERS := slow typical fast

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
# The GDS and netlist are the final layout's own. ASAP7 has a single set of
# extraction rules, so the one extraction of the flow is the parasitics of
# every corner, and each corner's SPEF is a link to it.
define top_views
$(VIEWS_OUT)/$(1)/views.stamp: $(call view_layout,$(1)) $$(bank_views) FORCE
	$$(call run_stage,$$@,$(addprefix $(VIEWS_SRC)/$(1)/,finish.odb finish.spef finish.v $(1).gds) \
	  flow/common.tcl flow/views.tcl $$(call settings_of,$(1)) $$($(1)_SDC) $$($(1)_INPUTS), \
	  rm -rf $(VIEWS_OUT)/$(1)/views && \
	  $$(call views,$(1),FLOW_RESULTS=$(VIEWS_SRC)/$(1) FLOW_VIEWS=$(VIEWS_OUT)/$(1)/views \
	    FLOW_SUPPLY_LAYER=$(SUPPLY_LAYER)) && \
	  $$(call link_view,$(VIEWS_SRC)/$(1)/$(1).gds,$(VIEWS_OUT)/$(1)/views/$(1).gds) && \
	  $$(call link_view,$(VIEWS_SRC)/$(1)/finish.v,$(VIEWS_OUT)/$(1)/views/$(1).v) && \
	  $$(foreach corner,$(VIEW_CORNERS), \
	    $$(call link_view,$(VIEWS_SRC)/$(1)/finish.spef,$(VIEWS_OUT)/$(1)/views/$(1)_$$(corner).spef) &&) \
	  true)
endef

$(foreach top,$(TOPS),$(eval $(call top_views,$(top))))

