# ROUTED TOP
# The routed top is laid out again from its floorplan, on the views and GDS of
# the routed partitions, in a work folder of its own. The placed top that CI
# builds keeps the partitions' placed abstracts.
TOP_ROUTED    = $(BUILD)/$(TOP)/routed
TOP_RESULTS   = $(TOP_ROUTED)/orfs/results/asap7/$(TOP)/base
TOP_VIEWS     = $(BUILD)/$(TOP)/views
ROUTED_PARTITION_VIEWS = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds \
  $(addprefix $(BUILD)/$(part)/views/,$(part).lef $(part)_slow.lib $(part)_typical.lib $(part)_fast.lib))
TOP_CLOCK_SCRIPTS = flow/route.mk flow/clock_tree_prepare.tcl flow/clock_tree_repair.tcl \
  flow/$(TOP)/route.mk flow/$(TOP)/clock_tree.tcl
TOP_ROUTE_SCRIPTS = flow/$(TOP)/global_route.tcl

# $(call top_layout,ORFS TARGETS[,CONFIGURATION])
# The layout reads the level's own layout constraints where they exist.
TOP_LAYOUT_SDC = $(or $(wildcard $(SDC_DIR)/$(TOP).layout.sdc),$($(TOP)_SDC))

top_layout = $(call layout,$(TOP),$1,$2,WORK_HOME=$(abspath $(TOP_ROUTED)/orfs) PARTITION_VIEWS=views \
  CTS_ARGS="$(TOP_CLOCK_TREE_OPTIONS)" SDC_FILE=$(abspath $(TOP_LAYOUT_SDC)) TIMING_SDC=$(abspath $(TOP_LAYOUT_SDC)))

# $(call top_script,SCRIPT,LOG,SETTINGS) runs one of the flow's scripts on the routed top
top_script = $(call layout_script,$(TOP),$1,$2,RESULTS=$(abspath $(TOP_RESULTS)) \
  PARTITION_VIEWS="$(foreach part,$(PARTITIONS),$(abspath $(BUILD)/$(part)/views/$(part)))" $3)

# STAGES
# The partitions' views are judged by content, so a view written again
# unchanged lays out nothing anew.
$(TOP_ROUTED)/stamps/floorplan: $(BUILD)/$(TOP)/synth.v FORCE | $(ROUTED_PARTITION_VIEWS)
	$(call stamp,$@,$(BUILD)/$(TOP)/synth.v $($(TOP)_SDC) $(filter-out $($(TOP)_SDC),$(TOP_LAYOUT_SDC)) $(FLOORPLAN_SCRIPTS) $(filter-out $(TOP_CLOCK_SCRIPTS) $(TOP_ROUTE_SCRIPTS),$(wildcard flow/$(TOP)/*)) $(ROUTED_PARTITION_VIEWS) $($(TOP)_LAYOUT_FILES),$(DONT_USE)$(if $($(TOP)_LAYOUT_SETTINGS), $($(TOP)_LAYOUT_SETTINGS)))

$(TOP_ROUTED)/floorplan.done: $(TOP_ROUTED)/stamps/floorplan
	$(call top_layout,do-yosys)
	$(call top_layout,do-1_synth)
	$(call top_layout,do-floorplan)
	touch $@

$(TOP_ROUTED)/stamps/place: $(TOP_ROUTED)/floorplan.done FORCE
	$(call stamp,$@,$(TOP_ROUTED)/stamps/floorplan $(PLACE_SCRIPTS),)

$(TOP_ROUTED)/place.done: $(TOP_ROUTED)/stamps/place
	$(call top_layout,do-place)
	touch $@

$(TOP_ROUTED)/stamps/cts: $(TOP_ROUTED)/place.done FORCE
	$(call stamp,$@,$(TOP_ROUTED)/stamps/place $($(TOP)_SDC) $(TOP_CLOCK_SCRIPTS),$(TOP_CLOCK_TREE_OPTIONS))

$(TOP_ROUTED)/cts.done: $(TOP_ROUTED)/stamps/cts
	$(call top_layout,do-cts,flow/$(TOP)/route.mk)
	touch $@

$(TOP_ROUTED)/stamps/global_route: $(TOP_ROUTED)/cts.done FORCE
	$(call stamp,$@,$(TOP_ROUTED)/stamps/cts $(TOP_ROUTE_SCRIPTS),)

$(TOP_ROUTED)/global_route.done: $(TOP_ROUTED)/stamps/global_route
	$(call top_layout,do-5_1_grt,flow/$(TOP)/route.mk)
	touch $@

$(TOP_ROUTED)/route.done: $(TOP_ROUTED)/global_route.done
	$(call top_layout,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,flow/$(TOP)/route.mk)
	touch $@

$(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/final.gds &: $(TOP_ROUTED)/route.done
	$(call top_layout,do-finish do-gds,flow/$(TOP)/route.mk)
	cp $(TOP_RESULTS)/6_final.def $(BUILD)/$(TOP)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(BUILD)/$(TOP)/final.gds

# HAND-OFF VIEWS
# Liberty of each corner in a session of its own, from the SDC without the
# input driving cell
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/$(TOP),.lef _slow.lib _typical.lib _fast.lib .v .spef .func.sdc .shift.sdc)
$(TOP_VIEW_FILES) &: $(BUILD)/$(TOP)/final.def flow/top_write_views.tcl flow/top_lef_outline.tcl
	@mkdir -p $(TOP_VIEWS)
	$(call top_script,flow/top_write_views.tcl,views/lef.log,VIEW=lef)
	$(call top_script,flow/top_write_views.tcl,views/slow.log,VIEW=slow)
	$(call top_script,flow/top_write_views.tcl,views/typical.log,VIEW=typical)
	$(call top_script,flow/top_write_views.tcl,views/fast.log,VIEW=fast)
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/$(TOP).v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/$(TOP).spef
	cp $(SDC_DIR)/$(TOP).func.sdc $(TOP_VIEWS)/$(TOP).func.sdc
	cp $(SDC_DIR)/$(TOP).shift.sdc $(TOP_VIEWS)/$(TOP).shift.sdc

# FLAT TIMING
# Every level's final netlist and parasitics, both modes at both corners
FLAT_TIMING_SETTINGS = SRAM_LIBS="$(SRAM_LIBS)" SDC_DIR=$(abspath $(SDC_DIR)) \
  PARTITION_RESULTS="$(foreach part,$(PARTITIONS),$(abspath $(call ORFS_RESULTS,$(part))))"
$(BUILD)/$(TOP)/flat_timing.txt: $(BUILD)/$(TOP)/final.def $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.def) \
    flow/top_flat_timing.tcl
	$(call top_script,flow/top_flat_timing.tcl,flat_timing_func.log,MODE=func $(FLAT_TIMING_SETTINGS))
	$(call top_script,flow/top_flat_timing.tcl,flat_timing_shift.log,MODE=shift $(FLAT_TIMING_SETTINGS))
	cat $(BUILD)/$(TOP)/flat_timing_func.txt $(BUILD)/$(TOP)/flat_timing_shift.txt > $@

.PHONY: floorplan-top-routed place-top-routed cts-top global-route-top route-top gds-top views-top flat-timing
floorplan-top-routed: $(TOP_ROUTED)/floorplan.done
place-top-routed: $(TOP_ROUTED)/place.done
cts-top: $(TOP_ROUTED)/cts.done
global-route-top: $(TOP_ROUTED)/global_route.done
route-top: $(TOP_ROUTED)/route.done
gds-top: $(BUILD)/$(TOP)/final.gds
views-top: $(TOP_VIEW_FILES)
flat-timing: $(BUILD)/$(TOP)/flat_timing.txt
