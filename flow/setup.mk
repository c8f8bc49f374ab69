# Kit setup
#
# Exported to every stage:
#   PLATFORM_DIR  TECH_LEF  SC_LEF  LIB_SS  LIB_FF  LIB_TT
#   MACRO_NAMES  MACRO_LEFS  MACRO_LIBS_SS  MACRO_LIBS_FF  MACRO_LIBS_TT
#   DONT_USE_CELLS  VT_FLAVOURS  WITHDRAWN_MACROS
# Liberty lists are space separated, slow corner first within each macro list.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours
# Add SL only where timing needs it, and keep SLVT under 32% of the cells.
export VT_FLAVOURS ?= R L

# Technology and cell views
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SC_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Standard cell Liberty per corner
cell_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export LIB_SS := $(strip $(call cell_libs,SS))
export LIB_FF := $(strip $(call cell_libs,FF))
export LIB_TT := $(strip $(call cell_libs,TT))

# Macros of the current memory release
# The release withdrew the 64x256 SRAM, so it is taken off the list that the flow loads.
export WITHDRAWN_MACROS := fakeram7_64x256

PLATFORM_MACROS := $(sort $(basename $(notdir \
    $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef $(PLATFORM_DIR)/lef/fakeregfile*.lef))))

export MACRO_NAMES := $(filter-out $(WITHDRAWN_MACROS),$(PLATFORM_MACROS))
export MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# The release ships one typical view per memory, so every corner reads it.
# Timing through the macros at SS and FF is an estimate and carries a 10% derate.
export MACRO_LIBS_TT := $(foreach name,$(MACRO_NAMES),$(PLATFORM_LIB_DIR)/$(name).lib)
export MACRO_LIBS_SS := $(MACRO_LIBS_TT)
export MACRO_LIBS_FF := $(MACRO_LIBS_TT)

# Cells kept out of mapping and repair
# Only flops with a mux-D scan twin (DFFHQNx1 to x3 and SDFHx1 to x3) are mapped. DFFHQx4 has a
# true output and no scan cell with one, and the negative-edge and set-reset flops have none at all.
# Scan and clock-gate cells are placed by hand or by the scan swap, never by mapping.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASR*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* \
    SDF*_ASAP7* ICG*_ASAP7*
