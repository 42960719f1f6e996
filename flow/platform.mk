# ASAP7 kit files for the flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cell libraries by corner, every threshold flavour
VT_TAGS := L R SL
lib_files = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call lib_files,SS)
TYPICAL_LIBS := $(call lib_files,TT)
FAST_LIBS := $(call lib_files,FF)

# Cell layouts, and the KLayout technology of the GDS merge
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# SRAM macros, which have one typical view for every corner
MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Cells kept out of every netlist: the platform's congestion cells, flops
# without a scan twin, and scan flops, which come in by a later swap.
# FAx1 is barred because its carry arc put the tile's accumulate path
# 79 ps over the period, against 40 ps without it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* FAx1_*

# Layout may resize the scan flops, which synthesis never sees. The DC clock
# gates are barred, because their enable setup at SS is 59 to 140 ps against
# 36 to 83 ps for ICGx4, and the tile's lane gates take their enables from
# the ports.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) ICGx*DC_*
CLOCK_GATE := ICGx2_ASAP7_75t_R

# Filler cells after routing, and the SRAMs, which have no layout
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY := fake.*
