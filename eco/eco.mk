# ----------------------------------------------------------------------------
# eco.mk: patched copies of the sources for releases 1.1 and 1.2
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. Each change of a release is a set of
# patches, applied in the order below to a copy in the build folder. Release
# 1.2's set goes on top of release 1.1's in a copy of its own.
ECO_FROZEN := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

# eco_patches NAME: the patches of one release that exist, in order
eco_patches = $(wildcard $(addprefix eco/$(1)/,model.patch rtl.patch tb.patch))

# eco_copy FOLDER, PATCHES: a fresh copy of the frozen sources, patched
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl model tb $(1)/ && \
           for patch in $(2); do patch -p1 -s -d $(1) < $$patch || exit 1; done

# ============================================================================
# Release 1.1, move elimination disable
# ============================================================================

ECO_NAME    := move_elim_disable
ECO_DIR     := eco/$(ECO_NAME)
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(call eco_patches,$(ECO_NAME))

.PHONY: eco-source

eco-source: $(ECO_SRC).stamp

# The copy is made again whenever a frozen source or a patch changes
$(ECO_SRC).stamp: $(ECO_FROZEN) $(ECO_PATCHES) eco/eco.mk FORCE
	$(call run_stage,$@,$(ECO_FROZEN) $(ECO_PATCHES) eco/eco.mk, \
	  $(call eco_copy,$(ECO_SRC),$(ECO_PATCHES)))

# ============================================================================
# Release 1.2, rename hints disable
# ============================================================================

ECO2_NAME    := rename_hints_disable
ECO2_DIR     := eco/$(ECO2_NAME)
ECO2_SRC     := $(BUILD)/eco2/src
ECO2_PATCHES := $(ECO_PATCHES) $(call eco_patches,$(ECO2_NAME))

.PHONY: eco2-source

eco2-source: $(ECO2_SRC).stamp

$(ECO2_SRC).stamp: $(ECO_FROZEN) $(ECO2_PATCHES) eco/eco.mk FORCE
	$(call run_stage,$@,$(ECO_FROZEN) $(ECO2_PATCHES) eco/eco.mk, \
	  $(call eco_copy,$(ECO2_SRC),$(ECO2_PATCHES)))

# ============================================================================
# Release 2.0, power recovery on a new base
# ============================================================================

# Release 2.0 is a new base, not an ECO, but it keeps the same arrangement so
# that releases 1.0 to 1.2 still build from unchanged sources. The set
# reset_entry, which keeps the core ports' readies and valids low in the
# first cycle of a core reset, follows it in releases 2.0, 3.0 and 4.0.
R2_NAME    := power_recovery
R2_DIR     := eco/$(R2_NAME)
R2_SRC     := $(BUILD)/r2/src
R2_PATCHES := $(ECO2_PATCHES) $(call eco_patches,$(R2_NAME)) $(call eco_patches,reset_entry)

.PHONY: r2-source

r2-source: $(R2_SRC).stamp

$(R2_SRC).stamp: $(ECO_FROZEN) $(R2_PATCHES) eco/eco.mk FORCE
	$(call run_stage,$@,$(ECO_FROZEN) $(R2_PATCHES) eco/eco.mk, \
	  $(call eco_copy,$(R2_SRC),$(R2_PATCHES)))

# ============================================================================
# Release 3.0, 1 GHz speed grade on release 2.0's function
# ============================================================================

# The grade's timing changes are a fourth patch set on top of release 2.0's,
# so that releases 1.0 to 2.0 still build from the same checkout.
G1_NAME    := speed_grade
G1_DIR     := eco/$(G1_NAME)
G1_SRC     := $(BUILD)/g1/src
G1_PATCHES := $(R2_PATCHES) $(call eco_patches,$(G1_NAME))

.PHONY: g1-source

g1-source: $(G1_SRC).stamp

$(G1_SRC).stamp: $(ECO_FROZEN) $(G1_PATCHES) eco/eco.mk FORCE
	$(call run_stage,$@,$(ECO_FROZEN) $(G1_PATCHES) eco/eco.mk, \
	  $(call eco_copy,$(G1_SRC),$(G1_PATCHES)))

# ============================================================================
# Release 4.0, 8K-slot derivative of release 2.0
# ============================================================================

# The derivative's sizes (256 sets per way on the 256 x 64 SRAM) are a fourth
# patch set after those of releases 1.1 to 2.0, beside the grade's, so that
# releases 1.0 to 3.0 still build from the same checkout.
K8_NAME    := cache_8k
K8_DIR     := eco/$(K8_NAME)
K8_SRC     := $(BUILD)/k8/src
K8_PATCHES := $(R2_PATCHES) $(call eco_patches,$(K8_NAME))

.PHONY: k8-source

k8-source: $(K8_SRC).stamp

$(K8_SRC).stamp: $(ECO_FROZEN) $(K8_PATCHES) eco/eco.mk FORCE
	$(call run_stage,$@,$(ECO_FROZEN) $(K8_PATCHES) eco/eco.mk, \
	  $(call eco_copy,$(K8_SRC),$(K8_PATCHES)))
