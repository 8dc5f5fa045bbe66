KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef

# libraries by corner
# rvt comes first, so it sets the units and gives the flops and clock buffers; lvt and slvt add logic cells only
kit_logic = $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
kit_corner = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
             $(call kit_logic,RVT,$(1)) $(call kit_logic,LVT,$(1)) $(call kit_logic,SLVT,$(1))
LIBS_SS := $(call kit_corner,SS)
LIBS_TT := $(call kit_corner,TT)
LIBS_FF := $(call kit_corner,FF)

TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
kit_macro_lefs = $(foreach m,$(1),$(KIT_LEF_DIR)/$(m).lef)
kit_macro_libs = $(foreach m,$(1),$(KIT_LIB_DIR)/$(m).lib)

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin; scan flops and clock gates are placed by the flow and the RTL alone
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
TRACKS_TCL := $(KIT_DIR)/openRoad/make_tracks.tcl
RC_TCL := $(KIT_DIR)/setRC.tcl

# extraction rules, and the cells' layouts and the layer map for the stream
RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
KIT_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
           $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
           $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LAYER_MAP := $(KIT_DIR)/KLayout/asap7.lyt
# the fake memories ship no layout and stay empty cells in the stream
GDS_ALLOW_EMPTY := fake.*
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
