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
# Synthesis maps to VT_FLAVOURS. The top's repair may also take SLVT: its channel
# logic is spread along 12 um strips, and the score columns' FP32 adders missed
# setup by up to 71 ps after placement in LVT, with little left to upsize.
export VT_FLAVOURS ?= R L
export REPAIR_VT_FLAVOURS := $(if $(filter kvb_top,$(BLOCK)),SL)
LAYOUT_VT_FLAVOURS := $(VT_FLAVOURS) $(REPAIR_VT_FLAVOURS)

# Technology and cell views
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(LAYOUT_VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SC_GDS := $(foreach vt,$(LAYOUT_VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Standard cell Liberty per corner
cell_libs = $(foreach vt,$(2), \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export LIB_SS := $(strip $(call cell_libs,SS,$(VT_FLAVOURS)))
export LIB_FF := $(strip $(call cell_libs,FF,$(VT_FLAVOURS)))
export LIB_TT := $(strip $(call cell_libs,TT,$(VT_FLAVOURS)))
# Read by the layout stages only
export REPAIR_LIB_SS := $(strip $(call cell_libs,SS,$(REPAIR_VT_FLAVOURS)))
export REPAIR_LIB_FF := $(strip $(call cell_libs,FF,$(REPAIR_VT_FLAVOURS)))
export REPAIR_LIB_TT := $(strip $(call cell_libs,TT,$(REPAIR_VT_FLAVOURS)))

# Hold cells freed for repair at the top
# The top's tree is some 780 ps deep, and with 5% derates on the parts of it
# that two registers do not share, thousands of its paths need hold delay:
# top run 31 took 8,253 buffers for it and crowded its channels. The kit's
# hold buffers give that delay with fewer cells.
export HOLD_CELLS := $(if $(filter kvb_top,$(BLOCK)),HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*)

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
