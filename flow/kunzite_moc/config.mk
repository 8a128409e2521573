# ----------------------------------------------------------------------------
# config.mk: sources, constraints and views of the top
# ----------------------------------------------------------------------------

kunzite_moc_RTL    := rtl/moc_pkg.sv rtl/moc_clock_gate.sv rtl/moc_sram.sv rtl/moc_sync.sv \
                      rtl/moc_divider.sv rtl/moc_clock_mux.sv rtl/moc_clock_reset.sv \
                      rtl/moc_csr.sv rtl/moc_fill_pair_select.sv rtl/moc_fill_hint.sv \
                      rtl/moc_fill_compact.sv rtl/moc_fill.sv rtl/moc_lookup.sv \
                      rtl/moc_unpack.sv rtl/moc_bank.sv rtl/moc_select.sv rtl/kunzite_moc.sv
kunzite_moc_SDC    := constraints/kunzite_moc_flow.sdc
kunzite_moc_CLOCKS := clk

# ============================================================================
# Way bank views
# ============================================================================

# The bank module stands for its hardened view, so its source is not built
bank_view_dir     := $(BUILD)/moc_bank
bank_view_lef     := $(bank_view_dir)/moc_bank.lef
bank_view_gds     := $(bank_view_dir)/moc_bank.gds
bank_view_slow    := $(bank_view_dir)/moc_bank_slow.lib
bank_view_typical := $(bank_view_dir)/moc_bank_typical.lib
bank_view_fast    := $(bank_view_dir)/moc_bank_fast.lib
bank_views        := $(bank_view_lef) $(bank_view_gds) $(bank_view_slow) \
                     $(bank_view_typical) $(bank_view_fast)

# ============================================================================
# Revisions
# ============================================================================

# Both revisions build the same RTL; only the outline differs
define top_revision
$(1)_TOP              := kunzite_moc
$(1)_RTL              := $$(kunzite_moc_RTL)
$(1)_SDC              := $$(kunzite_moc_SDC)
$(1)_CLOCKS           := $$(kunzite_moc_CLOCKS)
$(1)_SETTINGS         := flow/kunzite_moc/settings_$(2).tcl
$(1)_MACRO_LEFS       := $$(bank_view_lef)
$(1)_MACRO_GDS        := $$(bank_view_gds)
$(1)_MACRO_LIBS_SLOW  := $$(bank_view_slow)
$(1)_MACRO_LIBS_TYPICAL := $$(bank_view_typical)
$(1)_MACRO_LIBS_FAST  := $$(bank_view_fast)
$(1)_SCRIPT_floorplan   := top_floorplan
$(1)_SCRIPT_pdn         := top_pdn
$(1)_SCRIPT_scan_stitch := top_scan_stitch
$(1)_INPUTS           := flow/kunzite_moc/settings.tcl $$(bank_views)
endef

$(eval $(call top_revision,kunzite_moc_a,a))
$(eval $(call top_revision,kunzite_moc_b,b))

# Release 1.1 layouts of both revisions, made by the ECO of flow/eco.mk
ECO_TOPS := kunzite_moc_a_eco kunzite_moc_b_eco

# Release 1.2 layouts: the spare bases of flow/spare.mk, and the metal-only
# ECO on each
SPARE_TOPS := kunzite_moc_a_spare kunzite_moc_b_spare
METAL_TOPS := kunzite_moc_a_metal kunzite_moc_b_metal
