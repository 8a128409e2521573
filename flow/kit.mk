# ----------------------------------------------------------------------------
# kit.mk: ASAP7 views used by every stage
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM

# ============================================================================
# Physical views
# ============================================================================

TECH_LEF  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEF  := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF  := $(PLATFORM)/lef/fakeram7_128x64.lef
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM)/KLayout/asap7.lyt

# ============================================================================
# Timing views by corner
# ============================================================================

# LVT first: the first flavour gives flops, clock buffers and the time unit
VT_ORDER  := LVT RVT SLVT
SRAM_LIB  := $(LIB_DIR)/fakeram7_128x64.lib

# cell_libs CORNER: every cell group of every flavour at one corner
cell_libs = $(foreach vt,$(VT_ORDER), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAM has a typical view only, so every corner takes it last
LIBS_SLOW    := $(strip $(call cell_libs,SS) $(SRAM_LIB))
LIBS_TYPICAL := $(strip $(call cell_libs,TT) $(SRAM_LIB))
LIBS_FAST    := $(strip $(call cell_libs,FF) $(SRAM_LIB))

# ============================================================================
# Views of a design's own SRAM
# ============================================================================

# A design on another SRAM of the kit names its LEF as NAME_SRAM_LEF and its
# corner views as NAME_LIBS_SLOW, NAME_LIBS_TYPICAL and NAME_LIBS_FAST; every
# other design takes the 128 x 64 macro's above.
sram_lef_of = $(or $($(1)_SRAM_LEF),$(SRAM_LEF))
libs_of     = $(or $($(1)_LIBS_$(2)),$(LIBS_$(2)))

# Release 4.0's SRAM, the 256 x 64 macro, with the same typical-only view
SRAM_8K_LEF  := $(PLATFORM)/lef/fakeram_256x64.lef
SRAM_8K_LIB  := $(LIB_DIR)/fakeram_256x64.lib
LIBS_8K_SLOW    := $(strip $(call cell_libs,SS) $(SRAM_8K_LIB))
LIBS_8K_TYPICAL := $(strip $(call cell_libs,TT) $(SRAM_8K_LIB))
LIBS_8K_FAST    := $(strip $(call cell_libs,FF) $(SRAM_8K_LIB))
