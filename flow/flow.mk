# ----------------------------------------------------------------------------
# flow.mk: stage order, content stamps and pictures
# ----------------------------------------------------------------------------

# ============================================================================
# Stage order
# ============================================================================

# Each stage reads the database of the stage before it
before_floorplan    := synth
before_tapcell      := floorplan
before_pdn          := tapcell
before_scan_swap    := pdn
before_global_place := scan_swap
before_scan_stitch  := global_place
before_detail_place := scan_stitch
before_cts          := detail_place
before_global_route := cts
before_detail_route := global_route
before_finish       := detail_route

LAYOUT_STAGES := floorplan tapcell pdn scan_swap global_place scan_stitch \
                 detail_place cts global_route detail_route finish

# stage_db DESIGN, STAGE: the database that a stage leaves
stage_db = $(BUILD)/$(1)/$(2).$(if $(filter synth,$(2)),v,odb)

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and command line. The stage
# runs again only when that hash changes, so a file that is rewritten with
# the same content, or a newer date alone, redoes nothing downstream.

# run_stage STAMP, INPUTS, COMMAND
define run_stage
	@mkdir -p $(dir $(1))logs
	@{ sha256sum $(2) | cut -c1-64; printf '%s\n' '$(subst ','\'',$(3))'; } \
	  | sha256sum | cut -c1-64 > $(1).want
	@if cmp -s $(1).want $(1); then \
	  rm -f $(1).want; echo "$(notdir $(basename $(1))): up to date"; \
	else \
	  rm -f $(1); echo "$(notdir $(basename $(1))): running"; \
	  log=$(dir $(1))logs/$(notdir $(basename $(1))).log; \
	  if ( $(3) ) > $$log 2>&1; then mv $(1).want $(1); \
	  else tail -n 40 $$log; echo "failed, see $$log"; rm -f $(1).want; exit 1; fi; \
	fi
endef

# flow_env DESIGN: what every layout script reads from the environment
# A design may name its own settings and the views of the macros it holds
flow_env = FLOW_DESIGN=$(1) FLOW_RESULTS=$(BUILD)/$(1) \
           FLOW_SETTINGS=$(call settings_of,$(1)) FLOW_SDC=$($(1)_SDC) \
           FLOW_PLATFORM=$(PLATFORM) \
           FLOW_LEFS='$(strip $(TECH_LEF) $(CELL_LEF) $(call sram_lef_of,$(1)) $($(1)_MACRO_LEFS))' \
           FLOW_LIBS_SLOW='$(strip $(call libs_of,$(1),SLOW) $($(1)_MACRO_LIBS_SLOW))' \
           FLOW_LIBS_FAST='$(strip $(call libs_of,$(1),FAST) $($(1)_MACRO_LIBS_FAST))' \
           FLOW_LIBS_TYPICAL='$(strip $(call libs_of,$(1),TYPICAL) $($(1)_MACRO_LIBS_TYPICAL))'

# settings_of DESIGN, script_of DESIGN, STAGE: a design's own files where it
# names them
settings_of = $(or $($(1)_SETTINGS),flow/$(1)/settings.tcl)
script_of   = flow/$(or $($(1)_SCRIPT_$(2)),$(2)).tcl

# layout_inputs DESIGN, STAGE: files whose content a layout stage depends on
layout_inputs = $(strip $(call stage_db,$(1),$(before_$(2))) flow/common.tcl \
                $(call script_of,$(1),$(2)) $(call settings_of,$(1)) $($(1)_SDC) \
                $($(1)_INPUTS) $(TOOL_FILES))

# ============================================================================
# Way bank stages
# ============================================================================

.SECONDEXPANSION:

$(BUILD)/moc_bank/synth.stamp: $(moc_bank_RTL) $(moc_bank_SDC) FORCE
	$(call run_stage,$@,$(moc_bank_RTL) $(moc_bank_SDC) $(TOOL_FILES), \
	  $(call synth,moc_bank))

$(addprefix $(BUILD)/moc_bank/,$(addsuffix .stamp,$(LAYOUT_STAGES))): \
  $(BUILD)/moc_bank/%.stamp: $(BUILD)/moc_bank/$$(before_$$*).stamp FORCE
	$(call run_stage,$@,$(call layout_inputs,moc_bank,$*), \
	  $(call layout,moc_bank,$*))

$(BUILD)/moc_bank/views.stamp: $(BUILD)/moc_bank/finish.stamp FORCE
	$(call run_stage,$@,$(BUILD)/moc_bank/finish.odb $(BUILD)/moc_bank/finish.spef \
	  flow/common.tcl flow/views.tcl flow/moc_bank/settings.tcl $(moc_bank_SDC), \
	  $(call views,moc_bank))

# The GDS merge runs in the drawing tool, which reads the DEF
$(BUILD)/moc_bank/gds.stamp: $(BUILD)/moc_bank/finish.stamp flow/gds_merge.py FORCE
	$(call run_stage,$@,$(BUILD)/moc_bank/finish.def flow/gds_merge.py, \
	  $(call gds_merge,moc_bank))

# gds_merge DESIGN: the layouts of its macros join those of the cells. The
# drawing tool finds a relative LEF path from the DEF's folder, so the
# macros' views go by their full path.
gds_merge = klayout -zz -rd layer_tech=$(LAYER_MAP) -rd def_file=$(BUILD)/$(1)/finish.def \
            -rd lefs='$(strip $(TECH_LEF) $(CELL_LEF) $(call sram_lef_of,$(1)) $(abspath $($(1)_MACRO_LEFS)))' \
            -rd gds_files='$(strip $(CELL_GDS) $($(1)_MACRO_GDS))' \
            -rd out_file=$(BUILD)/$(1)/$(1).gds -r flow/gds_merge.py

# ============================================================================
# Top stages
# ============================================================================

# Each revision of the top runs the same stages in its own folder, on the
# bank's views as the bank's flow last left them
TOPS := kunzite_moc_a kunzite_moc_b

define top_stages
$(BUILD)/$(1)/synth.stamp: $$($(1)_RTL) $$($(1)_SDC) $$(bank_views) FORCE
	$$(call run_stage,$$@,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS_SLOW) $$(TOOL_FILES), \
	  $$(call synth,$(1)))

$(addprefix $(BUILD)/$(1)/,$(addsuffix .stamp,$(LAYOUT_STAGES))): \
  $(BUILD)/$(1)/%.stamp: $(BUILD)/$(1)/$$$$(before_$$$$*).stamp FORCE
	$$(call run_stage,$$@,$$(call layout_inputs,$(1),$$*), \
	  $$(call layout,$(1),$$*))

$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/finish.stamp flow/gds_merge.py FORCE
	$$(call run_stage,$$@,$(BUILD)/$(1)/finish.def $$($(1)_MACRO_GDS) flow/gds_merge.py, \
	  $$(call gds_merge,$(1)))
endef

$(foreach top,$(TOPS),$(eval $(call top_stages,$(top))))

# Missing bank views are made by the bank's own flow; present ones are
# taken as they are
$(bank_views):
	$(MAKE) views-bank

# ============================================================================
# Pictures
# ============================================================================

# The picture is drawn from the DEF, since the drawing tool cannot read the
# layout database
$(BUILD)/%/picture.stamp: $(BUILD)/%/detail_place.stamp flow/picture.tcl FORCE
	$(call run_stage,$@,$(BUILD)/$*/detail_place.def flow/picture.tcl, \
	  $(call picture,$*,detail_place))

$(BUILD)/%/picture_finish.stamp: $(BUILD)/%/finish.stamp flow/picture.tcl FORCE
	$(call run_stage,$@,$(BUILD)/$*/finish.def flow/picture.tcl, \
	  $(call picture,$*,finish))

# picture DESIGN, STAGE
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$(2).def \
          PICTURE_LEFS='$(strip $(TECH_LEF) $(CELL_LEF) $(call sram_lef_of,$(1)) $($(1)_MACRO_LEFS))' \
          PICTURE_PNG=$(CURDIR)/runs/$(1)_$(2).png \
          openroad -no_init -no_splash -exit flow/picture.tcl
