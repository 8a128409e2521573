# ----------------------------------------------------------------------------
# eco.mk: patched copy of the sources for release 1.1
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. Each change of release 1.1 is a patch
# against them, applied in the order below to a copy in the build folder.
ECO_NAME    := move_elim_disable
ECO_DIR     := eco/$(ECO_NAME)
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard $(addprefix $(ECO_DIR)/,model.patch rtl.patch tb.patch))
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

.PHONY: eco-source

eco-source: $(ECO_SRC).stamp

# The copy is made again whenever a frozen source or a patch changes
$(ECO_SRC).stamp: $(ECO_FROZEN) $(ECO_PATCHES) eco/eco.mk FORCE
	$(call run_stage,$@,$(ECO_FROZEN) $(ECO_PATCHES) eco/eco.mk, \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl model tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done)
