# KIT
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT_DIR)/lib/NLDM
KIT_LEF := $(KIT_DIR)/lef

# CELLS
# Flip-flops without a scan twin, latches and the kit's weak and tiny cells
# stay out of synthesis and repair. Scan flops and clock gates come only from
# the scan swap and the RTL's own wrapper.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
  DFFASRHQNx1_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*

# Logic is mapped to LVT and RVT only, LVT first, so that flops and clock
# buffers are LVT. SLVT stays out until a level needs it.
CELL_VT := L R
STD_SS_LIBS := $(foreach vt,$(CELL_VT), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
STD_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(CELL_VT),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# MACROS OF EACH LEVEL
SRAM_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_256x32.lib
SRAM_LEFS := $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_256x32.lef
lane_group_MACRO_LIBS := $(SRAM_LIBS)
lane_group_MACRO_LEFS := $(SRAM_LEFS)

# FLOORPLAN
# Setup margin of the floorplan stage's repair alone, in ps.
FLOORPLAN_FLOW_ARGS := SETUP_SLACK_MARGIN=-300
