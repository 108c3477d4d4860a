BUILD ?= build

include flow/flow.mk
include tools/tools.mk
include eco/final.mk
include grade/1125.mk
include scripts/alignment.mk
include eco/metal.mk
include scripts/ci.mk
include scripts/checks.mk
-include flow/top_route.mk
include scripts/signoff.mk
include scripts/handoff.mk
include flow/crossings.mk

.PHONY: all synth floorplan place defs abstracts picture ci clean FORCE
all: place defs picture

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never on dates alone:
# the stamp file is rewritten only when its content differs.
# $(call stamp,FILE,INPUT FILES,SETTINGS TEXT)
define stamp
	@mkdir -p $(dir $1)
	@{ for file in $2; do printf '%s  %s\n' "$$(sha256sum < $$file | cut -d' ' -f1)" "$$file"; done; \
	   printf '%s\n' '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

FLOORPLAN_SCRIPTS = flow/common.mk flow/floorplan_util.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     = flow/first_placement.tcl flow/scan_stitch.tcl flow/loop_region.tcl \
                    flow/place_repair.tcl
lane_FLOORPLAN       = flow/partition_pdn.tcl $(wildcard flow/lane/*)
crosstalk_FLOORPLAN  = flow/partition_pdn.tcl $(wildcard flow/crosstalk/*)
chautauqua_FLOORPLAN = $(wildcard flow/chautauqua/*) \
  $(foreach part,$(PARTITIONS),$(addprefix $(BUILD)/$(part)/abstract/,$(part).lef $(part)_slow.lib $(part)_typical.lib $(part)_fast.lib))

# STAGES OF ONE LEVEL
define level_rules
$(BUILD)/$1/stamps/synth: FORCE
	$$(call stamp,$$@,$$($1_SOURCES) $$(or $$($1_SYNTH_SDC),$$($1_SDC)) tools/synth.tcl,$$(CELL_LIBS) $$(SRAM_LIBS) $$(DONT_USE) $$($1_BLACKBOXES) $$($1_PARAMETERS))

$(BUILD)/$1/synth.v: $(BUILD)/$1/stamps/synth
	$$(call synthesize,$1)

$(BUILD)/$1/stamps/floorplan: $(BUILD)/$1/synth.v $$(filter $(BUILD)/%,$$($1_FLOORPLAN)) FORCE
	$$(call stamp,$$@,$(BUILD)/$1/synth.v $$($1_SDC) $$(FLOORPLAN_SCRIPTS) $$($1_FLOORPLAN) $$($1_LAYOUT_FILES),$$(DONT_USE)$$(if $$($1_LAYOUT_SETTINGS), $$($1_LAYOUT_SETTINGS)))

$(BUILD)/$1/floorplan.done: $(BUILD)/$1/stamps/floorplan
	$$(call layout,$1,do-yosys)
	$$(call layout,$1,do-1_synth)
	$$(call layout,$1,do-floorplan)
	touch $$@

$(BUILD)/$1/stamps/place: $(BUILD)/$1/floorplan.done FORCE
	$$(call stamp,$$@,$(BUILD)/$1/stamps/floorplan $$(PLACE_SCRIPTS),)

$(BUILD)/$1/place.done: $(BUILD)/$1/stamps/place
	$$(call layout,$1,do-place)
	touch $$@

$(BUILD)/$1/placed.def: $(BUILD)/$1/place.done flow/export_def.tcl
	$$(call layout_script,$1,flow/export_def.tcl,export_def.log)

$(BUILD)/$1/check.done: $(BUILD)/$1/place.done flow/check_place.tcl
	$$(call check_placed,$1)
	touch $$@

$(BUILD)/$1/equivalence.done: $(BUILD)/$1/place.done flow/write_netlist.tcl
	$$(call equivalence,$1)
	touch $$@

.PHONY: synth-$1 floorplan-$1 place-$1 def-$1 check-$1 equivalence-$1
synth-$1: $(BUILD)/$1/synth.v
floorplan-$1: $(BUILD)/$1/floorplan.done
place-$1: $(BUILD)/$1/place.done
def-$1: $(BUILD)/$1/placed.def
check-$1: $(BUILD)/$1/check.done
equivalence-$1: $(BUILD)/$1/equivalence.done
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS FOR THE TOP
define abstract_rules
$(BUILD)/$1/abstract/$1.lef $(BUILD)/$1/abstract/$1_slow.lib $(BUILD)/$1/abstract/$1_typical.lib \
    $(BUILD)/$1/abstract/$1_fast.lib &: \
    $(BUILD)/$1/place.done flow/write_abstract.tcl
	@mkdir -p $(BUILD)/$1/abstract
	$$(call layout_script,$1,flow/write_abstract.tcl,abstract/lef.log,VIEW=lef)
	$$(call layout_script,$1,flow/write_abstract.tcl,abstract/slow.log,VIEW=slow)
	$$(call layout_script,$1,flow/write_abstract.tcl,abstract/typical.log,VIEW=typical)
	$$(call layout_script,$1,flow/write_abstract.tcl,abstract/fast.log,VIEW=fast)

.PHONY: abstract-$1
abstract-$1: $(BUILD)/$1/abstract/$1.lef
endef
$(foreach part,$(PARTITIONS),$(eval $(call abstract_rules,$(part))))

# CLOCK TREE, ROUTING AND GDS OF A PARTITION
CLOCK_TREE_SCRIPTS   = flow/route.mk flow/clock_tree_prepare.tcl flow/clock_tree_repair.tcl
ORFS_RESULTS  = $(BUILD)/$1/orfs/results/asap7/$1/base

define route_rules
$(BUILD)/$1/stamps/cts: $(BUILD)/$1/place.done FORCE
	$$(call stamp,$$@,$(BUILD)/$1/stamps/place $$($1_SDC) $$(CLOCK_TREE_SCRIPTS),$$(CLOCK_TREE_OPTIONS))

$(BUILD)/$1/cts.done: $(BUILD)/$1/stamps/cts
	$$(call layout_late,$1,do-cts)
	touch $$@

$(BUILD)/$1/global_route.done: $(BUILD)/$1/cts.done
	$$(call layout_late,$1,do-5_1_grt)
	touch $$@

$(BUILD)/$1/stamps/route: $(BUILD)/$1/global_route.done FORCE
	$$(call stamp,$$@,$(BUILD)/$1/stamps/cts $$(ROUTED_REPAIR),)

$(BUILD)/$1/route.done: $(BUILD)/$1/stamps/route
	$$(call layout_late,$1,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $$@

$(BUILD)/$1/final.def $(BUILD)/$1/final.gds &: $(BUILD)/$1/route.done
	$$(call layout_late,$1,do-finish do-gds)
	cp $(call ORFS_RESULTS,$1)/6_final.def $(BUILD)/$1/final.def
	cp $(call ORFS_RESULTS,$1)/6_final.gds $(BUILD)/$1/final.gds

# Views of the routed partition, each in a session of its own
$(BUILD)/$1/views/$1.lef $(BUILD)/$1/views/$1_slow.lib $(BUILD)/$1/views/$1_typical.lib \
    $(BUILD)/$1/views/$1_fast.lib &: $(BUILD)/$1/final.def flow/write_views.tcl
	@mkdir -p $(BUILD)/$1/views
	$$(call layout_script,$1,flow/write_views.tcl,views/lef.log,VIEW=lef)
	$$(call layout_script,$1,flow/write_views.tcl,views/slow.log,VIEW=slow)
	$$(call layout_script,$1,flow/write_views.tcl,views/typical.log,VIEW=typical)
	$$(call layout_script,$1,flow/write_views.tcl,views/fast.log,VIEW=fast)

.PHONY: cts-$1 global-route-$1 route-$1 gds-$1 views-$1
cts-$1: $(BUILD)/$1/cts.done
global-route-$1: $(BUILD)/$1/global_route.done
route-$1: $(BUILD)/$1/route.done
gds-$1: $(BUILD)/$1/final.gds
views-$1: $(BUILD)/$1/views/$1.lef
endef
$(foreach part,$(PARTITIONS),$(eval $(call route_rules,$(part))))

# DFE LOOP TIMING OF THE ROUTED LANE
$(BUILD)/lane/loop_timing.txt: $(BUILD)/lane/final.def flow/loop_timing.tcl
	$(call layout_script,lane,flow/loop_timing.tcl,loop_timing.log)

.PHONY: loop-timing
loop-timing: $(BUILD)/lane/loop_timing.txt

# WHOLE FLOW
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))

# The partitions go side by side at half the threads each.
place:
	$(MAKE) -j2 THREADS=4 $(addprefix place-,$(PARTITIONS))
	$(MAKE) place-$(TOP)

defs: place
	$(MAKE) $(addprefix def-,$(LEVELS))

picture: $(BUILD)/$(TOP)/$(TOP).png

$(BUILD)/$(TOP)/$(TOP).png: $(BUILD)/$(TOP)/placed.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS) $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/abstract/$(part).lef),$@,0.4)

# PICTURES OF THE ROUTED LEVELS
# Committed with the README and the run records; `make pictures` writes them
# again from the routed DEFs.
.PHONY: pictures
pictures: doc/$(TOP).png runs/lane.png runs/crosstalk.png runs/lane-final.png

doc/$(TOP).png: $(BUILD)/$(TOP)/final.def $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef) flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS) $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef),$@,0.45)

runs/lane.png: $(BUILD)/lane/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS),$@,0.18,u_deskew.u_ram.u_macro)

runs/lane-final.png: $(FINAL)/lane/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS),$@,0.18,u_deskew.u_ram.u_macro)

runs/crosstalk.png: $(BUILD)/crosstalk/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS),$@,0.3)

# CI
# The lane through placement, its check and its equivalence, and a placed DEF
# of every level for the early sign-off runs. Runs that go side by side take
# half the threads each.
.PHONY: ci-layout
ci: ci-layout
ci-layout:
	$(MAKE) -j2 THREADS=4 check-lane place-crosstalk
	$(MAKE) -j2 THREADS=4 equivalence-lane place-$(TOP)
	$(MAKE) $(addprefix check-,$(filter-out lane,$(LEVELS))) $(addprefix def-,$(LEVELS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:
