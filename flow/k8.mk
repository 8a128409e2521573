# ----------------------------------------------------------------------------
# k8.mk: release 4.0, the 8K-slot derivative of the bank and both tops
# ----------------------------------------------------------------------------

# ============================================================================
# Way bank
# ============================================================================

# The bank is built from synthesis on the derivative's sources, on the
# 256 x 64 SRAM, in its own outline. Its spare clusters are placed with the
# other cells, ahead of legal placement, by release 2.0's rules.
moc_bank_8k_TOP      := moc_bank
moc_bank_8k_RTL      := $(addprefix $(K8_SRC)/,$(moc_bank_RTL))
moc_bank_8k_SDC      := constraints/moc_bank_8k_flow.sdc
moc_bank_8k_SRAM_LEF := $(SRAM_8K_LEF)
moc_bank_8k_LIBS_SLOW    := $(LIBS_8K_SLOW)
moc_bank_8k_LIBS_TYPICAL := $(LIBS_8K_TYPICAL)
moc_bank_8k_LIBS_FAST    := $(LIBS_8K_FAST)
moc_bank_8k_CLOCKS   := clk
moc_bank_8k_SETTINGS := flow/moc_bank/settings_8k.tcl
moc_bank_8k_INPUTS   := flow/moc_bank/settings.tcl flow/moc_bank/settings_r2.tcl
moc_bank_8k_SCRIPT_detail_place := spare_place

BANK_8K := $(BUILD)/moc_bank_8k

.PHONY: synth-bank-8k place-bank-8k route-bank-8k views-bank-8k ci-place-bank-8k

synth-bank-8k: $(BANK_8K)/synth.stamp
place-bank-8k: $(BANK_8K)/detail_place.stamp $(BANK_8K)/picture.stamp
route-bank-8k: $(BANK_8K)/finish.stamp
views-bank-8k: $(BANK_8K)/views.stamp $(BANK_8K)/gds.stamp

ci-place-bank-8k: $(BANK_8K)/scan_stitch.stamp
	$(call ci_place,moc_bank_8k,scan_stitch)

$(BANK_8K)/synth.stamp: $(K8_SRC).stamp $(moc_bank_8k_SDC) FORCE
	$(call run_stage,$@,$(moc_bank_8k_RTL) $(moc_bank_8k_SDC) $(TOOL_FILES), \
	  $(call synth,moc_bank_8k))

$(addprefix $(BANK_8K)/,$(addsuffix .stamp,$(LAYOUT_STAGES))): \
  $(BANK_8K)/%.stamp: $(BANK_8K)/$$(before_$$*).stamp FORCE
	$(call run_stage,$@,$(call layout_inputs,moc_bank_8k,$*), \
	  $(call layout,moc_bank_8k,$*))

$(BANK_8K)/views.stamp: $(BANK_8K)/finish.stamp FORCE
	$(call run_stage,$@,$(BANK_8K)/finish.odb $(BANK_8K)/finish.spef flow/common.tcl \
	  flow/views.tcl $(moc_bank_8k_SETTINGS) $(moc_bank_8k_INPUTS) $(moc_bank_8k_SDC), \
	  $(call views,moc_bank_8k))

$(BANK_8K)/gds.stamp: $(BANK_8K)/finish.stamp flow/gds_merge.py FORCE
	$(call run_stage,$@,$(BANK_8K)/finish.def flow/gds_merge.py, \
	  $(call gds_merge,moc_bank_8k))

# The tops read the derivative bank's views
bank_8k_view_lef     := $(BANK_8K)/moc_bank_8k.lef
bank_8k_view_gds     := $(BANK_8K)/moc_bank_8k.gds
bank_8k_view_slow    := $(BANK_8K)/moc_bank_8k_slow.lib
bank_8k_view_typical := $(BANK_8K)/moc_bank_8k_typical.lib
bank_8k_view_fast    := $(BANK_8K)/moc_bank_8k_fast.lib
bank_8k_views        := $(bank_8k_view_lef) $(bank_8k_view_gds) $(bank_8k_view_slow) \
                        $(bank_8k_view_typical) $(bank_8k_view_fast)

$(bank_8k_views):
	$(MAKE) views-bank-8k

# ============================================================================
# Tops
# ============================================================================

# top_8k NAME, REVISION: each revision from synthesis on the derivative's
# sources in its own outline, with the spare clusters of release 1.2's plan
# placed ahead of legal placement
define top_8k
$(1)_8k_TOP                := kunzite_moc
$(1)_8k_RTL                := $$(addprefix $$(K8_SRC)/,$$(kunzite_moc_RTL))
$(1)_8k_SDC                := constraints/kunzite_moc_8k_flow.sdc
$(1)_8k_SRAM_LEF           := $$(SRAM_8K_LEF)
$(1)_8k_LIBS_SLOW          := $$(LIBS_8K_SLOW)
$(1)_8k_LIBS_TYPICAL       := $$(LIBS_8K_TYPICAL)
$(1)_8k_LIBS_FAST          := $$(LIBS_8K_FAST)
$(1)_8k_CLOCKS             := $$(kunzite_moc_CLOCKS)
$(1)_8k_SETTINGS           := flow/kunzite_moc/settings_$(2)_8k.tcl
$(1)_8k_MACRO_LEFS         := $$(bank_8k_view_lef)
$(1)_8k_MACRO_GDS          := $$(bank_8k_view_gds)
$(1)_8k_MACRO_LIBS_SLOW    := $$(bank_8k_view_slow)
$(1)_8k_MACRO_LIBS_TYPICAL := $$(bank_8k_view_typical)
$(1)_8k_MACRO_LIBS_FAST    := $$(bank_8k_view_fast)
$(1)_8k_SCRIPT_floorplan   := top_floorplan
$(1)_8k_SCRIPT_pdn         := top_pdn
$(1)_8k_SCRIPT_scan_stitch := top_scan_stitch
$(1)_8k_SCRIPT_detail_place := spare_place
$(1)_8k_INPUTS             := flow/kunzite_moc/settings.tcl flow/kunzite_moc/settings_$(2).tcl \
                              flow/kunzite_moc/settings_spare.tcl flow/kunzite_moc/settings_8k.tcl \
                              $$(bank_8k_views)

.PHONY: k8-$(2) place-k8-$(2)

k8-$(2):       $(BUILD)/$(1)_8k/gds.stamp $(BUILD)/$(1)_8k/picture_finish.stamp
place-k8-$(2): $(BUILD)/$(1)_8k/detail_place.stamp $(BUILD)/$(1)_8k/picture.stamp

$(BUILD)/$(1)_8k/synth.stamp: $(K8_SRC).stamp $$(bank_8k_views) FORCE
	$$(call run_stage,$$@,$$($(1)_8k_RTL) $$($(1)_8k_SDC) $$($(1)_8k_MACRO_LIBS_SLOW) $$(TOOL_FILES), \
	  $$(call synth,$(1)_8k))

$(addprefix $(BUILD)/$(1)_8k/,$(addsuffix .stamp,$(LAYOUT_STAGES))): \
  $(BUILD)/$(1)_8k/%.stamp: $(BUILD)/$(1)_8k/$$$$(before_$$$$*).stamp FORCE
	$$(call run_stage,$$@,$$(call layout_inputs,$(1)_8k,$$*), \
	  $$(call layout,$(1)_8k,$$*))

$(BUILD)/$(1)_8k/gds.stamp: $(BUILD)/$(1)_8k/finish.stamp flow/gds_merge.py FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)_8k/finish.def $$($(1)_8k_MACRO_GDS) flow/gds_merge.py, \
	  $$(call gds_merge,$(1)_8k))
endef

$(eval $(call top_8k,kunzite_moc_a,a))
$(eval $(call top_8k,kunzite_moc_b,b))

K8_TOPS   := kunzite_moc_a_8k kunzite_moc_b_8k
K8_LEVELS := moc_bank_8k $(K8_TOPS)
