# ----------------------------------------------------------------------------
# g1.mk: 1 GHz speed grade of the bank and both tops (release 3.0)
# ----------------------------------------------------------------------------

# ============================================================================
# Way bank
# ============================================================================

# The bank is built from synthesis at 1.0 ns on the grade's sources, on
# release 2.0's floorplan, grid and clock structure. Its spare
# clusters are placed with the other cells, ahead of legal placement.
moc_bank_1g_TOP      := moc_bank
moc_bank_1g_RTL      := $(addprefix $(G1_SRC)/,$(moc_bank_RTL))
moc_bank_1g_SDC      := constraints/moc_bank_1g_flow.sdc
moc_bank_1g_CLOCKS   := clk
moc_bank_1g_SETTINGS := flow/moc_bank/settings_1g.tcl
moc_bank_1g_INPUTS   := flow/moc_bank/settings.tcl flow/moc_bank/settings_r2.tcl
moc_bank_1g_SCRIPT_detail_place := spare_place

BANK_1G := $(BUILD)/moc_bank_1g

.PHONY: synth-bank-1g place-bank-1g route-bank-1g views-bank-1g ci-place-bank-1g

synth-bank-1g: $(BANK_1G)/synth.stamp
place-bank-1g: $(BANK_1G)/detail_place.stamp $(BANK_1G)/picture.stamp
route-bank-1g: $(BANK_1G)/finish.stamp
views-bank-1g: $(BANK_1G)/views.stamp $(BANK_1G)/gds.stamp

ci-place-bank-1g: $(BANK_1G)/scan_stitch.stamp
	$(call ci_place,moc_bank_1g,scan_stitch)

$(BANK_1G)/synth.stamp: $(G1_SRC).stamp $(moc_bank_1g_SDC) FORCE
	$(call run_stage,$@,$(moc_bank_1g_RTL) $(moc_bank_1g_SDC) $(TOOL_FILES), \
	  $(call synth,moc_bank_1g))

$(addprefix $(BANK_1G)/,$(addsuffix .stamp,$(LAYOUT_STAGES))): \
  $(BANK_1G)/%.stamp: $(BANK_1G)/$$(before_$$*).stamp FORCE
	$(call run_stage,$@,$(call layout_inputs,moc_bank_1g,$*), \
	  $(call layout,moc_bank_1g,$*))

$(BANK_1G)/views.stamp: $(BANK_1G)/finish.stamp FORCE
	$(call run_stage,$@,$(BANK_1G)/finish.odb $(BANK_1G)/finish.spef flow/common.tcl \
	  flow/views.tcl $(moc_bank_1g_SETTINGS) $(moc_bank_1g_INPUTS) $(moc_bank_1g_SDC), \
	  $(call views,moc_bank_1g))

$(BANK_1G)/gds.stamp: $(BANK_1G)/finish.stamp flow/gds_merge.py FORCE
	$(call run_stage,$@,$(BANK_1G)/finish.def flow/gds_merge.py, \
	  $(call gds_merge,moc_bank_1g))

# The tops read the grade bank's views
bank_1g_view_lef     := $(BANK_1G)/moc_bank_1g.lef
bank_1g_view_gds     := $(BANK_1G)/moc_bank_1g.gds
bank_1g_view_slow    := $(BANK_1G)/moc_bank_1g_slow.lib
bank_1g_view_typical := $(BANK_1G)/moc_bank_1g_typical.lib
bank_1g_view_fast    := $(BANK_1G)/moc_bank_1g_fast.lib
bank_1g_views        := $(bank_1g_view_lef) $(bank_1g_view_gds) $(bank_1g_view_slow) \
                        $(bank_1g_view_typical) $(bank_1g_view_fast)

$(bank_1g_views):
	$(MAKE) views-bank-1g

# ============================================================================
# Tops
# ============================================================================

# top_1g NAME, REVISION: each revision from synthesis at 1.0 ns on the grade's
# sources, with the spare clusters of release 1.2's plan placed ahead of
# legal placement
define top_1g
$(1)_1g_TOP                := kunzite_moc
$(1)_1g_RTL                := $$(addprefix $$(G1_SRC)/,$$(kunzite_moc_RTL))
$(1)_1g_SDC                := constraints/kunzite_moc_1g_flow.sdc
$(1)_1g_CLOCKS             := $$(kunzite_moc_CLOCKS)
$(1)_1g_SETTINGS           := flow/kunzite_moc/settings_$(2)_1g.tcl
$(1)_1g_MACRO_LEFS         := $$(bank_1g_view_lef)
$(1)_1g_MACRO_GDS          := $$(bank_1g_view_gds)
$(1)_1g_MACRO_LIBS_SLOW    := $$(bank_1g_view_slow)
$(1)_1g_MACRO_LIBS_TYPICAL := $$(bank_1g_view_typical)
$(1)_1g_MACRO_LIBS_FAST    := $$(bank_1g_view_fast)
$(1)_1g_SCRIPT_floorplan   := top_floorplan
$(1)_1g_SCRIPT_pdn         := top_pdn
$(1)_1g_SCRIPT_scan_stitch := top_scan_stitch
$(1)_1g_SCRIPT_detail_place := spare_place
$(1)_1g_INPUTS             := flow/kunzite_moc/settings.tcl flow/kunzite_moc/settings_$(2).tcl \
                              flow/kunzite_moc/settings_$(2)_r2.tcl flow/kunzite_moc/settings_spare.tcl \
                              $$(bank_1g_views)

.PHONY: g1-$(2) place-g1-$(2)

g1-$(2):       $(BUILD)/$(1)_1g/gds.stamp $(BUILD)/$(1)_1g/picture_finish.stamp
place-g1-$(2): $(BUILD)/$(1)_1g/detail_place.stamp $(BUILD)/$(1)_1g/picture.stamp

$(BUILD)/$(1)_1g/synth.stamp: $(G1_SRC).stamp $$(bank_1g_views) FORCE
	$$(call run_stage,$$@,$$($(1)_1g_RTL) $$($(1)_1g_SDC) $$($(1)_1g_MACRO_LIBS_SLOW) $$(TOOL_FILES), \
	  $$(call synth,$(1)_1g))

$(addprefix $(BUILD)/$(1)_1g/,$(addsuffix .stamp,$(LAYOUT_STAGES))): \
  $(BUILD)/$(1)_1g/%.stamp: $(BUILD)/$(1)_1g/$$$$(before_$$$$*).stamp FORCE
	$$(call run_stage,$$@,$$(call layout_inputs,$(1)_1g,$$*), \
	  $$(call layout,$(1)_1g,$$*))

$(BUILD)/$(1)_1g/gds.stamp: $(BUILD)/$(1)_1g/finish.stamp flow/gds_merge.py FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)_1g/finish.def $$($(1)_1g_MACRO_GDS) flow/gds_merge.py, \
	  $$(call gds_merge,$(1)_1g))
endef

$(eval $(call top_1g,kunzite_moc_a,a))
$(eval $(call top_1g,kunzite_moc_b,b))

G1_TOPS   := kunzite_moc_a_1g kunzite_moc_b_1g
G1_LEVELS := moc_bank_1g $(G1_TOPS)
