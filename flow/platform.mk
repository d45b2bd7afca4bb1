# ASAP7 views, taken where the kit is installed
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours: the first gives flip-flops and clock buffers
VT_TAGS := R L SL

# standard cells by corner
corner_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# memories of each partition; their views are typical only
SRAMS_saca_lane := fakeram_256x64 fakeram7_256x32
SRAMS_saca_recursion := fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64
SRAMS_saca_tile :=
sram_lefs = $(foreach m,$(SRAMS_$(1)),$(LEF_DIR)/$(m).lef)
sram_libs = $(foreach m,$(SRAMS_$(1)),$(LIB_DIR)/$(m).lib)

# cells kept out of every netlist: the platform's congested sizes, flip-flops
# without a scan twin (DFFHQx4, falling edge, asynchronous set and reset,
# latches), scan cells (swapped in later) and clock gates (instantiated only),
# and the full adder, the one kept cell with an arc from one output to another
# (carry to sum): the partitions' timing models leave that arc out, so a port
# path through it read up to 5.45 ps optimistic in the model (run R25)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*
