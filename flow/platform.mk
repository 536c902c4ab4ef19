# ASAP7 VIEWS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty by corner and threshold flavour
# The date codes are named because the kit ships a second SIMPLE_RVT_FF view (250407) with the same cells.
VT_FLAVOURS ?= RVT LVT SLVT
lib_files = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS := $(call lib_files,SS)
TT_LIBS := $(call lib_files,TT)
FF_LIBS := $(call lib_files,FF)

# macros, typical views only
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x256.lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_VERILOG := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# PLAIN LIBERTY COPIES
# Every view is unpacked once under build/lib, so that every tool reads plain Liberty and nothing is written into the kit.
PLAIN_LIB_DIR := build/lib
plain_libs = $(addprefix $(PLAIN_LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(1))))
SS_PLAIN_LIBS = $(call plain_libs,$(SS_LIBS))
TT_PLAIN_LIBS = $(call plain_libs,$(TT_LIBS))
FF_PLAIN_LIBS = $(call plain_libs,$(FF_LIBS))

$(PLAIN_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part
	mv $@.part $@

$(PLAIN_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# CELLS KEPT OUT OF SYNTHESIS
# Every flop is mapped to DFFHQNx1, which the physical flow swaps for SDFHx1, so other flops, latches, scan flops and
# clock gates are kept out. The small *xp* cells are left out as in the platform's own settings.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* DFFASRHQN* ASYNC*

export PLATFORM_DIR SS_LIBS TT_LIBS FF_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS KIT_VERILOG DONT_USE_CELLS
