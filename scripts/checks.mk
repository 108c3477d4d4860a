# PROJECT CHECKS
# Each prints PASS or FAIL on its last line and stops make on a failure.
CHECKS_OUT  = $(BUILD)/checks
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODEL  = tb/fakeregfile_32x46.v

.PHONY: checks check-adaptation
checks: $(addprefix check-scan-,$(LEVELS)) $(addprefix check-four-state-,$(LEVELS)) check-adaptation \
  $(addprefix check-floorplan-,$(LEVELS))

# FLOORPLAN AND SCAN TARGETS OF THE PLACED LEVELS
check-floorplan-%: $(BUILD)/%/placed.def FORCE
	python3 scripts/check_floorplan.py $* $<

# SCAN SHIFT ON THE PLACED NETLIST
# The top shifts through models of its partitions that take each chain's
# length and inversion from the partition's own run.
chautauqua_SCAN_PARTITIONS = $(foreach part,$(PARTITIONS),\
  $(part)=$(BUILD)/$(part)/placed.def:$(CHECKS_OUT)/scan/$(part)/chains.json)

check-scan-chautauqua: $(addprefix check-scan-,$(PARTITIONS))

check-scan-%: $(BUILD)/%/placed.def FORCE
	python3 scripts/scan_shift.py $* --def $< --lef $(LAYOUT_LEFS) \
	  $(if $($*_SCAN_PARTITIONS),--partition $($*_SCAN_PARTITIONS)) \
	  --models $(CELL_MODELS) --macro-models $(SRAM_MODEL) --out $(CHECKS_OUT)/scan/$*

# FOUR-STATE RESET OF THE SYNTHESIZED NETLISTS
# The top runs with its partitions' netlists in place of the black boxes.
chautauqua_FOUR_STATE_NETLISTS = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/synth.v)

check-four-state-chautauqua: $(chautauqua_FOUR_STATE_NETLISTS)

check-four-state-%: $(BUILD)/%/synth.v FORCE
	python3 scripts/four_state.py $* --netlist $< $($*_FOUR_STATE_NETLISTS) \
	  --bench $(TEST_DIR)/four_state/$*_four_state_tb.sv --models $(CELL_MODELS) \
	  --macro-models $(SRAM_MODEL) --out $(CHECKS_OUT)/four_state/$*

# CROSSTALK ADAPTATION BOUND
check-adaptation: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	python3 scripts/adaptation_bound.py --lane $(BUILD)/lane/synth.v \
	  --crosstalk $(BUILD)/crosstalk/synth.v --top $(BUILD)/$(TOP)/synth.v --lef $(LAYOUT_LEFS)

# CELLS BY UNIT
# The synthesized cells and area of every level's units, for the
# specification's area derivation
BREAKDOWN_LEFS = $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))
.PHONY: cell-breakdown
cell-breakdown: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	@mkdir -p $(BUILD)/area
	python3 scripts/cell_breakdown.py $(BUILD)/lane/synth.v --lef $(BREAKDOWN_LEFS) --depth 2 > $(BUILD)/area/lane.rst
	python3 scripts/cell_breakdown.py $(BUILD)/crosstalk/synth.v --lef $(BREAKDOWN_LEFS) --depth 6 > $(BUILD)/area/crosstalk.rst
	python3 scripts/cell_breakdown.py $(BUILD)/$(TOP)/synth.v --lef $(BREAKDOWN_LEFS) --skip $(PARTITIONS) > $(BUILD)/area/$(TOP).rst
