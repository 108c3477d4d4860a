# FINAL REVISION
# The echo canceller comes as final.patch on a copy of the frozen rtl/, tb/
# and tests/. Only the lane is laid out again, in the base lane's outline with
# the same pins, budgets and floorplan scripts. The crosstalk partition is the
# base revision's, and the top is the base top's routed database linked to
# the final lane.
FINAL        = $(BUILD)/final
FINAL_TREE   = $(FINAL)/tree
FROZEN_FILES = $(sort $(wildcard rtl/*/*.sv tb/* tests/*.rst tests/*/*.sv tests/cases/*/*))
FINAL_MAKE   = $(MAKE) --no-print-directory BUILD=$(FINAL) RTL_DIR=$(FINAL_TREE)/rtl \
               TEST_DIR=$(FINAL_TREE)/tests CHECKS_OUT=$(FINAL)/checks

$(FINAL)/stamps/tree: FORCE
	$(call stamp,$@,eco/final.patch $(FROZEN_FILES),)

$(FINAL_TREE)/applied: $(FINAL)/stamps/tree
	rm -rf $(FINAL_TREE)
	mkdir -p $(FINAL_TREE)
	cp -r rtl tb tests $(FINAL_TREE)/
	patch -s -p1 -d $(FINAL_TREE) < eco/final.patch
	touch $@

.PHONY: final-tree final-lane final-top final final-checks
final-tree: $(FINAL_TREE)/applied

# LANE
# The same level rules as the base lane, on the patched sources, in a build
# folder of its own
final-lane: $(FINAL_TREE)/applied
	$(FINAL_MAKE) def-lane views-lane gds-lane loop-timing

# TOP
# The base top's routed DEF read against the final lane's abstract, then
# merged with the final lane's GDS. The top's netlist and wires are the base
# top's, so its netlist, parasitics and SDC are copied.
FINAL_TOP_WORK    = $(FINAL)/$(TOP)/orfs
FINAL_TOP_RESULTS = $(FINAL_TOP_WORK)/results/asap7/$(TOP)/base
FINAL_VIEWS       = $(abspath $(FINAL)/lane/views/lane) $(abspath $(BUILD)/crosstalk/views/crosstalk)
FINAL_TOP_LEFS    = $(LAYOUT_LEFS) $(addsuffix .lef,$(FINAL_VIEWS))
FINAL_TOP_GDS     = $(abspath $(FINAL)/lane/final.gds $(BUILD)/crosstalk/final.gds)
# The platform adds the other thresholds' LEFs to ADDITIONAL_LEFS, which the
# command line replaces, so they are named again.
FINAL_CELL_LEFS   = $(filter %_R_1x_220121a.lef %_SL_1x_220121a.lef,$(LAYOUT_LEFS))

$(FINAL)/$(TOP)/final.def $(FINAL)/$(TOP)/final.gds &: $(BUILD)/$(TOP)/final.def \
    $(FINAL)/lane/final.gds $(FINAL)/lane/views/lane.lef flow/final_top.tcl scripts/compare_pins.py
	python3 scripts/compare_pins.py $(BUILD)/lane/views/lane.lef $(FINAL)/lane/views/lane.lef
	rm -rf $(FINAL_TOP_WORK)
	mkdir -p $(FINAL_TOP_RESULTS)
	$(call layout_script,$(TOP),flow/final_top.tcl,final_top.log,RESULTS=$(abspath $(FINAL_TOP_RESULTS)) \
	  TOP_LEFS="$(FINAL_TOP_LEFS)" BASE_DEF=$(abspath $(BUILD)/$(TOP)/final.def),$(FINAL)/$(TOP))
	cp $(addprefix $(TOP_RESULTS)/6_final,.v .spef .sdc) $(FINAL_TOP_RESULTS)/
	mkdir -p $(FINAL_TOP_WORK)/logs/asap7/$(TOP)/base $(FINAL_TOP_WORK)/reports/asap7/$(TOP)/base
	$(call layout,$(TOP),do-gds,flow/$(TOP)/route.mk,WORK_HOME=$(abspath $(FINAL_TOP_WORK)) \
	  ADDITIONAL_LEFS="$(FINAL_CELL_LEFS) $(addsuffix .lef,$(FINAL_VIEWS))" ADDITIONAL_GDS="$(FINAL_TOP_GDS)")
	cp $(FINAL_TOP_RESULTS)/6_final.def $(FINAL)/$(TOP)/final.def
	cp $(FINAL_TOP_RESULTS)/6_final.gds $(FINAL)/$(TOP)/final.gds

final_top_script = $(call layout_script,$(TOP),$1,$2,RESULTS=$(abspath $(FINAL_TOP_RESULTS)) \
  PARTITION_VIEWS="$(FINAL_VIEWS)" $3,$(FINAL)/$(TOP))

FINAL_TOP_VIEW_FILES = $(addprefix $(FINAL)/$(TOP)/views/$(TOP),.lef _slow.lib _typical.lib _fast.lib .v .spef \
  .func.sdc .shift.sdc)
$(FINAL_TOP_VIEW_FILES) &: $(FINAL)/$(TOP)/final.def flow/top_write_views.tcl flow/top_lef_outline.tcl
	@mkdir -p $(FINAL)/$(TOP)/views
	$(call final_top_script,flow/top_write_views.tcl,views/lef.log,VIEW=lef)
	$(call final_top_script,flow/top_write_views.tcl,views/slow.log,VIEW=slow)
	$(call final_top_script,flow/top_write_views.tcl,views/typical.log,VIEW=typical)
	$(call final_top_script,flow/top_write_views.tcl,views/fast.log,VIEW=fast)
	cp $(FINAL_TOP_RESULTS)/6_final.v $(FINAL)/$(TOP)/views/$(TOP).v
	cp $(FINAL_TOP_RESULTS)/6_final.spef $(FINAL)/$(TOP)/views/$(TOP).spef
	cp constraints/$(TOP).func.sdc $(FINAL)/$(TOP)/views/$(TOP).func.sdc
	cp constraints/$(TOP).shift.sdc $(FINAL)/$(TOP)/views/$(TOP).shift.sdc

# FLAT TIMING
FINAL_FLAT_SETTINGS = SRAM_LIBS="$(SRAM_LIBS)" SDC_DIR=$(abspath $(SDC_DIR)) \
  PARTITION_RESULTS="$(abspath $(FINAL)/lane/orfs/results/asap7/lane/base $(call ORFS_RESULTS,crosstalk))"
$(FINAL)/$(TOP)/flat_timing.txt: $(FINAL)/$(TOP)/final.def $(FINAL)/lane/final.def $(BUILD)/crosstalk/final.def \
    flow/top_flat_timing.tcl
	$(call final_top_script,flow/top_flat_timing.tcl,flat_timing_func.log,MODE=func $(FINAL_FLAT_SETTINGS))
	$(call final_top_script,flow/top_flat_timing.tcl,flat_timing_shift.log,MODE=shift $(FINAL_FLAT_SETTINGS))
	cat $(FINAL)/$(TOP)/flat_timing_func.txt $(FINAL)/$(TOP)/flat_timing_shift.txt > $@

# The top's rules read the final lane's files, which final-lane makes first.
final-top: $(FINAL)/$(TOP)/final.gds $(FINAL_TOP_VIEW_FILES) $(FINAL)/$(TOP)/flat_timing.txt
final:
	$(MAKE) final-lane
	$(MAKE) final-top

# OWN CHECKS
# The lane's own checks run on the final lane. The top's scan and four-state
# checks take the final lane in place of the base lane, and the adaptation
# bound reads the final lane's netlist.
final-checks: final-lane check-scan-crosstalk $(BUILD)/$(TOP)/placed.def
	$(FINAL_MAKE) check-scan-lane check-four-state-lane check-floorplan-final-lane
	python3 scripts/scan_shift.py $(TOP) --def $(BUILD)/$(TOP)/placed.def --lef $(LAYOUT_LEFS) \
	  --partition lane=$(FINAL)/lane/placed.def:$(FINAL)/checks/scan/lane/chains.json \
	  crosstalk=$(BUILD)/crosstalk/placed.def:$(CHECKS_OUT)/scan/crosstalk/chains.json \
	  --models $(CELL_MODELS) --macro-models $(SRAM_MODEL) --out $(FINAL)/checks/scan/$(TOP)
	python3 scripts/four_state.py $(TOP) --netlist $(BUILD)/$(TOP)/synth.v $(FINAL)/lane/synth.v \
	  $(BUILD)/crosstalk/synth.v --bench $(FINAL_TREE)/tests/four_state/$(TOP)_four_state_tb.sv \
	  --models $(CELL_MODELS) --macro-models $(SRAM_MODEL) --out $(FINAL)/checks/four_state/$(TOP)
	python3 scripts/adaptation_bound.py --lane $(FINAL)/lane/synth.v --crosstalk $(BUILD)/crosstalk/synth.v \
	  --top $(BUILD)/$(TOP)/synth.v --lef $(LAYOUT_LEFS)

check-floorplan-final-lane: $(BUILD)/lane/placed.def FORCE
	python3 scripts/check_floorplan.py lane $< --netlist $(BUILD)/lane/synth.v --revision final
