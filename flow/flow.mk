# LEVELS
PARTITIONS := lane crosstalk
TOP        := chautauqua
LEVELS     := $(PARTITIONS) $(TOP)

# SOURCES
# The final revision builds from a patched copy of the tree (eco/final.mk).
RTL_DIR  ?= rtl
TEST_DIR ?= tests
lane_SOURCES       = $(sort $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/lane/*.sv))
crosstalk_SOURCES  = $(sort $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/crosstalk/*.sv))
chautauqua_SOURCES = $(sort $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/lane/*.sv $(RTL_DIR)/crosstalk/*.sv \
                       $(RTL_DIR)/top/*.sv))
chautauqua_BLACKBOXES = lane crosstalk
lane_RESETS       = core_rst_n
crosstalk_RESETS  = core_rst_n
chautauqua_RESETS = core_rst_n cfg_rst_n

# CONSTRAINTS
# The functional mode drives synthesis and layout; sign-off adds the shift mode.
SDC_DIR ?= constraints
lane_SDC       = $(SDC_DIR)/lane.func.sdc
crosstalk_SDC  = $(SDC_DIR)/crosstalk.func.sdc
chautauqua_SDC = $(SDC_DIR)/chautauqua.func.sdc

# LIBRARIES
# Slow corner, three thresholds. Flops without a scan twin (DFFHQx4 and the
# others below), scan flops and clock gates are barred from mapping and repair:
# scan flops come in by the swap, clock gates only by instance.
LIBERTY_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
THRESHOLDS     = LVT RVT SLVT
CELL_GROUPS    = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz \
                 SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
CELL_LIBS      = $(foreach vt,$(THRESHOLDS),$(foreach group,$(CELL_GROUPS),\
                   $(LIBERTY_DIR)/asap7sc7p5t_$(subst %,$(vt)_SS_nldm,$(group))))
FAST_CELL_LIBS = $(foreach vt,$(THRESHOLDS),$(foreach group,$(CELL_GROUPS),\
                   $(LIBERTY_DIR)/asap7sc7p5t_$(subst %,$(vt)_FF_nldm,$(group))))
TYPICAL_CELL_LIBS = $(foreach vt,$(THRESHOLDS),$(foreach group,$(CELL_GROUPS),\
                   $(LIBERTY_DIR)/asap7sc7p5t_$(subst %,$(vt)_TT_nldm,$(group))))
SRAM_LIBS      = $(LIBERTY_DIR)/fakeregfile_32x46.lib
lane_EXTRA_LIBS = $(SRAM_LIBS)
chautauqua_EXTRA_LIBS = $(foreach part,$(PARTITIONS),$(abspath $(BUILD)/$(part)/abstract/$(part)_slow.lib))
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# THREADS
# One run takes 8; runs that go side by side take 4 each.
THREADS ?= 8

# CLOCKS, for the equivalence check
lane_CLOCKS       = core_clk
crosstalk_CLOCKS  = core_clk
chautauqua_CLOCKS = core_clk cfg_clk

# LAYOUT VIEWS
LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(LEF_DIR)/fakeregfile_32x46.lef
