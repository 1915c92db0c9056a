# ASAP7 platform

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Cell libraries of one Vt and corner, as $(call cell_libs,VT,CORNER)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# LVT first, since the first Vt gives the flops and the clock buffers
VT_LIST = LVT RVT SLVT
SRAM_LIB = $(LIB_DIR)/fakeram7_256x32.lib
SLOW_LIBS = $(foreach vt,$(VT_LIST),$(call cell_libs,$(vt),SS)) $(SRAM_LIB)
FAST_LIBS = $(foreach vt,$(VT_LIST),$(call cell_libs,$(vt),FF)) $(SRAM_LIB)
TYPICAL_LIBS = $(foreach vt,$(VT_LIST),$(call cell_libs,$(vt),TT)) $(SRAM_LIB)

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF = $(LEF_DIR)/fakeram7_256x32.lef
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Cells kept out of the netlist. The small xp and x1p cells crowd the pins of
# the rows. Flops without a scan twin are barred, so that every flop can be
# swapped for an SDFH cell after the floorplan.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

export PLATFORM_DIR TECH_LEF CELL_LEFS SRAM_LEF SLOW_LIBS FAST_LIBS TYPICAL_LIBS RC_RULES DONT_USE
