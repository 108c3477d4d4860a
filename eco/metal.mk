# METAL-ONLY CHANGES
# A change to the grade's routed lane (release 1.4's) that re-purposes its
# spare cells and changes metal only. Its RTL comes as eco/NAME.patch on a copy of the
# grade's tree, and its connections as eco/NAME.change, one spare pin and the
# net that it joins a line, found from the changed registers' cones in the
# resynthesized netlist (make metal-cones). The stage reads the routed
# database, reconnects the pins, routes the changed nets again, and writes
# the GDS and views like a routed level. Each change has its own sign-off
# configuration, signoff/lane-1125-NAME.toml.
METAL_CHANGE  ?= rehearsal
METAL         = $(BUILD)/metal/$(METAL_CHANGE)
METAL_TREE    = $(METAL)/tree
METAL_PATCH   = eco/$(METAL_CHANGE).patch
METAL_WIRING  = eco/$(METAL_CHANGE).change
METAL_START   ?= $(G1125)/lane/orfs/results/asap7/lane/base
METAL_WORK    = $(METAL)/lane/orfs
METAL_RESULTS = $(METAL_WORK)/results/asap7/lane/base

# Registers whose cones make metal-cones prints
METAL_REGISTERS ?=

METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL) RTL_DIR=$(METAL_TREE)/rtl \
  TEST_DIR=$(METAL_TREE)/tests lane_SYNTH_SDC=$(G1125_lane_SYNTH_SDC) SDC_DIR=constraints/1125

# SOURCES
# The grade's tree, then the change's patch
$(METAL)/stamps/tree: FORCE
	$(call stamp,$@,eco/final.patch $(G1125_PATCHES) $(METAL_PATCH) $(FROZEN_FILES),)

$(METAL_TREE)/applied: $(METAL)/stamps/tree
	rm -rf $(METAL_TREE)
	mkdir -p $(METAL_TREE)
	cp -r rtl tb tests $(METAL_TREE)/
	patch -s -p1 -d $(METAL_TREE) < eco/final.patch
	$(foreach patch,$(G1125_PATCHES) $(METAL_PATCH),patch -s -p1 -d $(METAL_TREE) < $(patch) &&) true
	touch $@

# SYNTHESIS
# The changed RTL against the grade's synthesis constraints. Its netlist is
# what the change is proved against, and its cones say what to connect.
$(METAL)/lane/synth.v: $(METAL_TREE)/applied FORCE
	$(METAL_MAKE) THREADS=$(THREADS) synth-lane

$(METAL)/cones.txt: $(METAL)/lane/synth.v scripts/eco_cone.py
	@test -n "$(METAL_REGISTERS)" || { echo "FAIL METAL_REGISTERS names no register"; exit 1; }
	python3 scripts/eco_cone.py $< --lef $(LAYOUT_LEFS) --depth 6 \
	  $(foreach register,$(METAL_REGISTERS),--register '$(register)') > $@

# ROUTED CHANGE
# The change stage writes the database that the flow's fill stage would have
# written, so that the flow's final report and GDS merge run on it unchanged.
METAL_SDC = constraints/1125/lane.func.sdc
METAL_LAYOUT_SETTINGS = START_DB=$(abspath $(METAL_START)/6_final.odb) \
  METAL_CHANGE_FILE=$(abspath $(METAL_WIRING)) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
  MIN_CLK_ROUTING_LAYER=M4 RESULTS=$(abspath $(METAL_RESULTS)) SDC_FILE=$(abspath $(METAL_SDC))

$(METAL)/lane/final.def $(METAL)/lane/final.gds &: $(METAL_START)/6_final.odb $(METAL_WIRING) flow/metal_eco.tcl
	rm -rf $(METAL_WORK)
	mkdir -p $(METAL_RESULTS) $(METAL_WORK)/logs/asap7/lane/base $(METAL_WORK)/reports/asap7/lane/base
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(call layout_script,lane,flow/metal_eco.tcl,metal_eco.log,$(METAL_LAYOUT_SETTINGS),$(METAL)/lane)
	$(call layout,lane,do-6_report do-gds,flow/route.mk,WORK_HOME=$(abspath $(METAL_WORK)) \
	  SDC_FILE=$(abspath $(METAL_SDC)))
	cp $(METAL_RESULTS)/6_final.def $(METAL)/lane/final.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL)/lane/final.gds

# Views of the changed lane, each in a session of its own
METAL_VIEW_SETTINGS = RESULTS=$(abspath $(METAL_RESULTS)) SDC_FILE=$(abspath $(METAL_SDC))
METAL_VIEW_FILES = $(addprefix $(METAL)/lane/views/lane,.lef _slow.lib _typical.lib _fast.lib)
$(METAL_VIEW_FILES) &: $(METAL)/lane/final.def flow/write_views.tcl
	@mkdir -p $(METAL)/lane/views
	$(call layout_script,lane,flow/write_views.tcl,views/lef.log,VIEW=lef $(METAL_VIEW_SETTINGS),$(METAL)/lane)
	$(call layout_script,lane,flow/write_views.tcl,views/slow.log,VIEW=slow $(METAL_VIEW_SETTINGS),$(METAL)/lane)
	$(call layout_script,lane,flow/write_views.tcl,views/typical.log,VIEW=typical $(METAL_VIEW_SETTINGS),$(METAL)/lane)
	$(call layout_script,lane,flow/write_views.tcl,views/fast.log,VIEW=fast $(METAL_VIEW_SETTINGS),$(METAL)/lane)

# Every net that the change file expects a function of, on the routed change
METAL_LIBERTY = $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_TT_nldm_*.lib*)
.PHONY: metal-check
metal-check: $(METAL)/lane/final.def scripts/eco_cone.py
	python3 scripts/eco_cone.py $< --lef $(LAYOUT_LEFS) --liberty $(METAL_LIBERTY) --change $(METAL_WIRING)

.PHONY: metal-tree metal-synth metal-cones metal-layout metal-views metal metal-signoff
metal-tree: $(METAL_TREE)/applied
metal-synth: $(METAL)/lane/synth.v
metal-cones: $(METAL)/cones.txt
metal-layout: $(METAL)/lane/final.gds
metal-views: $(METAL_VIEW_FILES)
metal: metal-synth metal-layout metal-check metal-views

# SIGN-OFF OF THE CHANGE
metal-signoff: metal
	signoff run signoff/lane-1125-$(METAL_CHANGE).toml $(SIGNOFF_FLAGS)
