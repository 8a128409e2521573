# ----------------------------------------------------------------------------
# eco.mk: release 1.1, functional ECO on the routed tops
# ----------------------------------------------------------------------------

# ============================================================================
# Patched netlist
# ============================================================================

# The patched RTL is synthesized once for both revisions. Its netlist is the
# reference of equivalence, and names the registers that the ECO adds.
kunzite_moc_eco_TOP             := kunzite_moc
kunzite_moc_eco_RTL             := $(addprefix $(ECO_SRC)/,$(kunzite_moc_RTL))
kunzite_moc_eco_SDC             := $(kunzite_moc_SDC)
kunzite_moc_eco_CLOCKS          := $(kunzite_moc_CLOCKS)
kunzite_moc_eco_MACRO_LEFS      := $(bank_view_lef)
kunzite_moc_eco_MACRO_LIBS_SLOW := $(bank_view_slow)

ECO_SYNTH := $(BUILD)/kunzite_moc_eco

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)/synth.stamp

$(ECO_SYNTH)/synth.stamp: $(ECO_SRC).stamp $(bank_views) FORCE
	$(call run_stage,$@,$(kunzite_moc_eco_RTL) $(kunzite_moc_eco_SDC) $(bank_view_slow) $(TOOL_FILES), \
	  $(call synth,kunzite_moc_eco))

# ============================================================================
# ECO on each revision's routed database
# ============================================================================

# eco_revision NAME, REVISION: the ECO design of one revision reads the
# release database of that revision and writes its own folder
define eco_revision
$(1)_eco_TOP              := kunzite_moc
$(1)_eco_SDC              := $$(kunzite_moc_SDC)
$(1)_eco_CLOCKS           := $$(kunzite_moc_CLOCKS)
$(1)_eco_SETTINGS         := flow/kunzite_moc/settings_$(2)_eco.tcl
$(1)_eco_MACRO_LEFS       := $$(bank_view_lef)
$(1)_eco_MACRO_GDS        := $$(bank_view_gds)
$(1)_eco_MACRO_LIBS_SLOW  := $$(bank_view_slow)
$(1)_eco_MACRO_LIBS_TYPICAL := $$(bank_view_typical)
$(1)_eco_MACRO_LIBS_FAST  := $$(bank_view_fast)
$(1)_eco_INPUTS           := flow/kunzite_moc/settings.tcl flow/kunzite_moc/settings_$(2).tcl \
                             flow/kunzite_moc/settings_eco.tcl $$(bank_views)

.PHONY: eco-$(2)

eco-$(2): $(BUILD)/$(1)_eco/gds.stamp

$(BUILD)/$(1)_eco/finish.stamp: $(BUILD)/$(1)/finish.stamp FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)/finish.odb flow/eco.tcl flow/common.tcl \
	  $$($(1)_eco_SETTINGS) $$($(1)_eco_SDC) $$($(1)_eco_INPUTS) $$(TOOL_FILES), \
	  FLOW_ECO_START=$(BUILD)/$(1) $$(call layout,$(1)_eco,eco))

$(BUILD)/$(1)_eco/gds.stamp: $(BUILD)/$(1)_eco/finish.stamp flow/gds_merge.py FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)_eco/finish.def $$($(1)_eco_MACRO_GDS) flow/gds_merge.py, \
	  $$(call gds_merge,$(1)_eco))
endef

$(eval $(call eco_revision,kunzite_moc_a,a))
$(eval $(call eco_revision,kunzite_moc_b,b))
