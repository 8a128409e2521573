# ----------------------------------------------------------------------------
# r2.mk: release 2.0 base of the bank and both tops
# ----------------------------------------------------------------------------

# ============================================================================
# Way bank
# ============================================================================

# The bank is built from synthesis on the release 2.0 sources. Its spare
# clusters are placed with the other cells, ahead of legal placement.
moc_bank_r2_TOP      := moc_bank
moc_bank_r2_RTL      := $(addprefix $(R2_SRC)/,$(moc_bank_RTL))
moc_bank_r2_SDC      := constraints/moc_bank_r2_flow.sdc
moc_bank_r2_CLOCKS   := clk
moc_bank_r2_SETTINGS := flow/moc_bank/settings_r2.tcl
moc_bank_r2_INPUTS   := flow/moc_bank/settings.tcl
moc_bank_r2_SCRIPT_detail_place := spare_place

BANK_R2 := $(BUILD)/moc_bank_r2

.PHONY: synth-bank-r2 place-bank-r2 route-bank-r2 views-bank-r2 ci-place-bank-r2

synth-bank-r2: $(BANK_R2)/synth.stamp
place-bank-r2: $(BANK_R2)/detail_place.stamp $(BANK_R2)/picture.stamp
route-bank-r2: $(BANK_R2)/finish.stamp
views-bank-r2: $(BANK_R2)/views.stamp $(BANK_R2)/gds.stamp

ci-place-bank-r2: $(BANK_R2)/scan_stitch.stamp
	$(call ci_place,moc_bank_r2,scan_stitch)

$(BANK_R2)/synth.stamp: $(R2_SRC).stamp $(moc_bank_r2_SDC) FORCE
	$(call run_stage,$@,$(moc_bank_r2_RTL) $(moc_bank_r2_SDC) $(TOOL_FILES), \
	  $(call synth,moc_bank_r2))

$(addprefix $(BANK_R2)/,$(addsuffix .stamp,$(LAYOUT_STAGES))): \
  $(BANK_R2)/%.stamp: $(BANK_R2)/$$(before_$$*).stamp FORCE
	$(call run_stage,$@,$(call layout_inputs,moc_bank_r2,$*), \
	  $(call layout,moc_bank_r2,$*))

$(BANK_R2)/views.stamp: $(BANK_R2)/finish.stamp FORCE
	$(call run_stage,$@,$(BANK_R2)/finish.odb $(BANK_R2)/finish.spef flow/common.tcl \
	  flow/views.tcl $(moc_bank_r2_SETTINGS) $(moc_bank_r2_INPUTS) $(moc_bank_r2_SDC), \
	  $(call views,moc_bank_r2))

$(BANK_R2)/gds.stamp: $(BANK_R2)/finish.stamp flow/gds_merge.py FORCE
	$(call run_stage,$@,$(BANK_R2)/finish.def flow/gds_merge.py, \
	  $(call gds_merge,moc_bank_r2))

# The tops read the release 2.0 bank's views
bank_r2_view_lef     := $(BANK_R2)/moc_bank_r2.lef
bank_r2_view_gds     := $(BANK_R2)/moc_bank_r2.gds
bank_r2_view_slow    := $(BANK_R2)/moc_bank_r2_slow.lib
bank_r2_view_typical := $(BANK_R2)/moc_bank_r2_typical.lib
bank_r2_view_fast    := $(BANK_R2)/moc_bank_r2_fast.lib
bank_r2_views        := $(bank_r2_view_lef) $(bank_r2_view_gds) $(bank_r2_view_slow) \
                        $(bank_r2_view_typical) $(bank_r2_view_fast)

$(bank_r2_views):
	$(MAKE) views-bank-r2

# ============================================================================
# Tops
# ============================================================================

# top_r2 NAME, REVISION: each revision from synthesis on the release 2.0
# sources, with the spare clusters of release 1.2's plan placed ahead of
# legal placement
define top_r2
$(1)_r2_TOP                := kunzite_moc
$(1)_r2_RTL                := $$(addprefix $$(R2_SRC)/,$$(kunzite_moc_RTL))
$(1)_r2_SDC                := constraints/kunzite_moc_r2_flow.sdc
$(1)_r2_CLOCKS             := $$(kunzite_moc_CLOCKS)
$(1)_r2_SETTINGS           := flow/kunzite_moc/settings_$(2)_r2.tcl
$(1)_r2_MACRO_LEFS         := $$(bank_r2_view_lef)
$(1)_r2_MACRO_GDS          := $$(bank_r2_view_gds)
$(1)_r2_MACRO_LIBS_SLOW    := $$(bank_r2_view_slow)
$(1)_r2_MACRO_LIBS_TYPICAL := $$(bank_r2_view_typical)
$(1)_r2_MACRO_LIBS_FAST    := $$(bank_r2_view_fast)
$(1)_r2_SCRIPT_floorplan   := top_floorplan
$(1)_r2_SCRIPT_pdn         := top_pdn
$(1)_r2_SCRIPT_scan_stitch := top_scan_stitch
$(1)_r2_SCRIPT_detail_place := spare_place
$(1)_r2_INPUTS             := flow/kunzite_moc/settings.tcl flow/kunzite_moc/settings_$(2).tcl \
                              flow/kunzite_moc/settings_spare.tcl $$(bank_r2_views)

.PHONY: r2-$(2) place-r2-$(2)

r2-$(2):       $(BUILD)/$(1)_r2/gds.stamp $(BUILD)/$(1)_r2/picture_finish.stamp
place-r2-$(2): $(BUILD)/$(1)_r2/detail_place.stamp $(BUILD)/$(1)_r2/picture.stamp

$(BUILD)/$(1)_r2/synth.stamp: $(R2_SRC).stamp $$(bank_r2_views) FORCE
	$$(call run_stage,$$@,$$($(1)_r2_RTL) $$($(1)_r2_SDC) $$($(1)_r2_MACRO_LIBS_SLOW) $$(TOOL_FILES), \
	  $$(call synth,$(1)_r2))

$(addprefix $(BUILD)/$(1)_r2/,$(addsuffix .stamp,$(LAYOUT_STAGES))): \
  $(BUILD)/$(1)_r2/%.stamp: $(BUILD)/$(1)_r2/$$$$(before_$$$$*).stamp FORCE
	$$(call run_stage,$$@,$$(call layout_inputs,$(1)_r2,$$*), \
	  $$(call layout,$(1)_r2,$$*))

$(BUILD)/$(1)_r2/gds.stamp: $(BUILD)/$(1)_r2/finish.stamp flow/gds_merge.py FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)_r2/finish.def $$($(1)_r2_MACRO_GDS) flow/gds_merge.py, \
	  $$(call gds_merge,$(1)_r2))
endef

$(eval $(call top_r2,kunzite_moc_a,a))
$(eval $(call top_r2,kunzite_moc_b,b))

R2_TOPS   := kunzite_moc_a_r2 kunzite_moc_b_r2
R2_LEVELS := moc_bank_r2 $(R2_TOPS)
