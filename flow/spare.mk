# ----------------------------------------------------------------------------
# spare.mk: release 1.2, spare base and metal-only ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Patched netlist
# ============================================================================

# The RTL with both releases' patches is synthesized once for both
# revisions. Its netlist is the reference of equivalence for the metal ECO.
kunzite_moc_eco2_TOP             := kunzite_moc
kunzite_moc_eco2_RTL             := $(addprefix $(ECO2_SRC)/,$(kunzite_moc_RTL))
kunzite_moc_eco2_SDC             := $(kunzite_moc_SDC)
kunzite_moc_eco2_CLOCKS          := $(kunzite_moc_CLOCKS)
kunzite_moc_eco2_MACRO_LEFS      := $(bank_view_lef)
kunzite_moc_eco2_MACRO_LIBS_SLOW := $(bank_view_slow)

ECO2_SYNTH := $(BUILD)/kunzite_moc_eco2

.PHONY: eco2-synth

eco2-synth: $(ECO2_SYNTH)/synth.stamp

$(ECO2_SYNTH)/synth.stamp: $(ECO2_SRC).stamp $(bank_views) FORCE
	$(call run_stage,$@,$(kunzite_moc_eco2_RTL) $(kunzite_moc_eco2_SDC) $(bank_view_slow) $(TOOL_FILES), \
	  $(call synth,kunzite_moc_eco2))

# ============================================================================
# Spare base
# ============================================================================

# spare_revision NAME, REVISION: the spare base of one revision reads the
# release 1.1 database of that revision and writes its own folder
define spare_revision
$(1)_spare_TOP              := kunzite_moc
$(1)_spare_SDC              := $$(kunzite_moc_SDC)
$(1)_spare_CLOCKS           := $$(kunzite_moc_CLOCKS)
$(1)_spare_SETTINGS         := flow/kunzite_moc/settings_$(2)_spare.tcl
$(1)_spare_MACRO_LEFS       := $$(bank_view_lef)
$(1)_spare_MACRO_GDS        := $$(bank_view_gds)
$(1)_spare_MACRO_LIBS_SLOW  := $$(bank_view_slow)
$(1)_spare_MACRO_LIBS_TYPICAL := $$(bank_view_typical)
$(1)_spare_MACRO_LIBS_FAST  := $$(bank_view_fast)
$(1)_spare_INPUTS           := flow/kunzite_moc/settings.tcl flow/kunzite_moc/settings_$(2).tcl \
                               flow/kunzite_moc/settings_spare.tcl $$(bank_views)

.PHONY: spare-$(2)

spare-$(2): $(BUILD)/$(1)_spare/gds.stamp

$(BUILD)/$(1)_spare/finish.stamp: $(BUILD)/$(1)_eco/finish.stamp FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)_eco/finish.odb flow/spare.tcl flow/common.tcl \
	  $$($(1)_spare_SETTINGS) $$($(1)_spare_SDC) $$($(1)_spare_INPUTS) $$(TOOL_FILES), \
	  FLOW_SPARE_START=$(BUILD)/$(1)_eco $$(call layout,$(1)_spare,spare))

$(BUILD)/$(1)_spare/gds.stamp: $(BUILD)/$(1)_spare/finish.stamp flow/gds_merge.py FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)_spare/finish.def $$($(1)_spare_MACRO_GDS) flow/gds_merge.py, \
	  $$(call gds_merge,$(1)_spare))
endef

$(eval $(call spare_revision,kunzite_moc_a,a))
$(eval $(call spare_revision,kunzite_moc_b,b))

# ============================================================================
# Metal-only ECO
# ============================================================================

# metal_revision NAME, REVISION: the metal ECO of one revision reads the
# spare base of that revision and writes its own folder
define metal_revision
$(1)_metal_TOP              := kunzite_moc
$(1)_metal_SDC              := $$(kunzite_moc_SDC)
$(1)_metal_CLOCKS           := $$(kunzite_moc_CLOCKS)
$(1)_metal_SETTINGS         := flow/kunzite_moc/settings_$(2)_metal.tcl
$(1)_metal_MACRO_LEFS       := $$(bank_view_lef)
$(1)_metal_MACRO_GDS        := $$(bank_view_gds)
$(1)_metal_MACRO_LIBS_SLOW  := $$(bank_view_slow)
$(1)_metal_MACRO_LIBS_TYPICAL := $$(bank_view_typical)
$(1)_metal_MACRO_LIBS_FAST  := $$(bank_view_fast)
$(1)_metal_INPUTS           := flow/kunzite_moc/settings.tcl flow/kunzite_moc/settings_$(2).tcl \
                               flow/kunzite_moc/settings_spare.tcl flow/kunzite_moc/settings_metal.tcl \
                               $$(bank_views)

.PHONY: metal-$(2)

metal-$(2): $(BUILD)/$(1)_metal/gds.stamp

$(BUILD)/$(1)_metal/finish.stamp: $(BUILD)/$(1)_spare/finish.stamp FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)_spare/finish.odb flow/metal.tcl flow/common.tcl \
	  $$($(1)_metal_SETTINGS) $$($(1)_metal_SDC) $$($(1)_metal_INPUTS) $$(TOOL_FILES), \
	  FLOW_METAL_START=$(BUILD)/$(1)_spare $$(call layout,$(1)_metal,metal))

$(BUILD)/$(1)_metal/gds.stamp: $(BUILD)/$(1)_metal/finish.stamp flow/gds_merge.py FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)_metal/finish.def $$($(1)_metal_MACRO_GDS) flow/gds_merge.py, \
	  $$(call gds_merge,$(1)_metal))
endef

$(eval $(call metal_revision,kunzite_moc_a,a))
$(eval $(call metal_revision,kunzite_moc_b,b))
