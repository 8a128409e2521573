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
flow_env = FLOW_DESIGN=$(1) FLOW_RESULTS=$(BUILD)/$(1) \
           FLOW_SETTINGS=flow/$(1)/settings.tcl FLOW_SDC=$($(1)_SDC) \
           FLOW_PLATFORM=$(PLATFORM) \
           FLOW_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)' \
           FLOW_LIBS_SLOW='$(LIBS_SLOW)' FLOW_LIBS_FAST='$(LIBS_FAST)' \
           FLOW_LIBS_TYPICAL='$(LIBS_TYPICAL)'

# layout_inputs DESIGN, STAGE: files whose content a layout stage depends on
layout_inputs = $(call stage_db,$(1),$(before_$(2))) flow/common.tcl \
                flow/$(2).tcl flow/$(1)/settings.tcl $($(1)_SDC) $(TOOL_FILES)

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

# gds_merge DESIGN
gds_merge = klayout -zz -rd layer_tech=$(LAYER_MAP) -rd def_file=$(BUILD)/$(1)/finish.def \
            -rd lefs='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)' -rd gds_files='$(CELL_GDS)' \
            -rd out_file=$(BUILD)/$(1)/$(1).gds -r flow/gds_merge.py

# ============================================================================
# Pictures
# ============================================================================

# The picture is drawn from the DEF, since the drawing tool cannot read the
# layout database
$(BUILD)/%/picture.stamp: $(BUILD)/%/detail_place.stamp flow/picture.tcl FORCE
	$(call run_stage,$@,$(BUILD)/$*/detail_place.def flow/picture.tcl, \
	  $(call picture,$*,detail_place))

# picture DESIGN, STAGE
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$(2).def \
          PICTURE_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)' \
          PICTURE_PNG=$(CURDIR)/runs/$(1)_$(2).png \
          openroad -no_init -no_splash -exit flow/picture.tcl
