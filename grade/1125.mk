# SPEED GRADE 1,125 MHz
# The final revision at core_clk 888.889 ps and cfg_clk 1,777.778 ps, in the
# released outline, pins and layers. Every level is laid out again, by the
# same level rules as release 1.0, from the final revision's sources (and the
# grade's own patches after it, if there are any) with the grade's
# constraints, in a build folder of its own. Release 1.0 is untouched: its
# build folder and stamps are not written here, and only two of its files are
# read: the routed DEFs that hold the grade's outline and pins, and the lane's
# constraints, against which the grade's lane is synthesized (below).
G1125         = $(BUILD)/1125
G1125_TREE    = $(G1125)/tree
G1125_PATCHES = $(sort $(wildcard grade/1125-*.patch))

# LAYOUT SETTINGS OF THE GRADE
# OpenROAD-flow-scripts variables that override a level's configuration in
# the grade only, and the scripts that they bring, whose content the level's
# stages then depend on. The crosstalk partition fences its port registers
# at their pins (each aggressor's first delay-line registers against its
# lane's face), which release 1.0 left to the placer. The lane fences its
# upstream port registers at their pins in the same way: its budget leaves
# them 165 ps, and placed 22 to 29 um away they kept only 1.1 ps of hold at
# the fast corner (run 17). At the pins their clock is mostly wire, and with
# RVT hold padding the window of setup and hold together fell to 9.3 ps, so
# the padding is SLVT, and so are the stage's later repairs, which widened
# it to 19.7 ps (flow/upstream_hold.tcl, run 21). The lane repairs the slew
# of its scan enable tree with scan_en free before detailed routing
# (flow/scan_enable_tree.tcl), and so does the crosstalk partition since
# release 1.3, whose clock gates' test enables made its scan enable tree
# wider: sign-off read 15 buffer inputs of the tree at up to 335 ps at the
# slow corner, over the 320 ps limit (run 26). Release 1.3's crosstalk
# partition also came out with 35.5% SLVT cells (limit 35%), most of them in
# the filters, so before detailed routing its SLVT cells with more than
# 80 ps of setup slack move to LVT one at a time, each kept only if its
# output keeps 40 ps, with the port paths' cells held
# (flow/partition_recover.tcl, which runs the scan enable repair first).
# The crosstalk partition's global route left edges over their adjusted
# capacity in the middle of the array, seven of them with the spare cells
# in. Its through-route layers keep 15% of their tracks as at the top
# (flow/partition_route_reserve.tcl), and it is placed at 0.52 instead of
# 0.58, which leaves none (0.56 alone left three edges, 0.54 two, and 0.54
# with 20% one; release 1.2 held at 0.54 with the reserve, and release 1.3's
# clock gates and their counters left three edges one track over at 0.54
# beside the register bank in the middle of the array). At the top, hold repair at global route padded the scan
# outputs with up to three buffers (120 ps at the slow corner) that the
# routed top, with 70 ps of hold to spare, does not need: they come out
# before detailed routing. The repair on the routed wires
# aims at 45 ps, because the routed stage counts port delays from the
# register that was at the mean clock arrival after the tree, and sign-off,
# which finds the mean on the routed design, read the wire from scan_in[15]
# to u_lane3 20 ps tighter (run 16).
# At the top, the taps of deskew streams 0 and 1 are held 80 ps ahead of the
# others and that of stream 2 40 ps. Their registers launch the top's longest
# paths, across the die to the framer in the slot, which missed by 68 ps
# behind 19 delay buffers, and capture only from their own lane's pins beside
# them, which kept 178 ps. Stream 2 holds the first register of the top's
# scan chain, which sign-off keeps within 44 ps of the mean clock arrival as
# a port register (63 ps early with 80 ps of lead). The tap of u_lane3 is
# held 17 ps behind: the top's ADC and scan pins lie 230 um from lane 3's
# inputs, which kept under 5 ps, while every path that lane 3 launches kept
# 62 ps or more.
#
# The partitions' clock trees are built with a wider skew limit than
# release 1.0's (PARTITION_CLOCK_TREE_OPTIONS_1125 in tools/tools.mk). The
# port budgets count from the reference register at the mean arrival, and the
# 5% derates without reconvergence credit between it and a port register
# grow with the tree's latency: at release 1.3's 242 ps (lane, slow corner)
# they cost the upstream port 64 ps of its window, against 3 ps of real skew.
# The lower tree gave the crosstalk partition 22.0 ps of window (from 12.7)
# and the lane 14.5 ps (from 10.8). In the lane, the registers behind input
# ports then move to copies of their leaves that drive them alone, so they
# clock 7 to 17 ps ahead of the mean at the slow corner (1 to 8 ps at the
# fast one) and the fast corner pads them less: 19.7 ps, with 22 ps of port
# skew (flow/port_register_leaves.tcl). After that, the lane's SRAM leaf, a
# copy of a register leaf that the new tree makes BUFx6 class, is sized for
# the SRAM's 50 fF and kept out of later sizing (flow/sram_clock_leaf.tcl).
G1125_lane_LAYOUT        = PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/upstream_hold.tcl \
                           POST_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/flow/port_placement.tcl \
                           PORT_REGISTER_PREFIXES=upstream_ PORT_REGISTER_DEPTH=2.16 $(G1125_SPARES) SPARE_GRID=4x4 \
                           POST_CTS_TCL=$(CURDIR)/flow/clock_tree_grade.tcl PORT_REGISTER_LEAVES=1
G1125_lane_FILES         = flow/upstream_hold.tcl flow/scan_enable_tree.tcl flow/port_placement.tcl $(G1125_SPARE_FILES) \
                           flow/clock_tree_grade.tcl flow/sram_clock_leaf.tcl flow/port_register_leaves.tcl
G1125_crosstalk_LAYOUT   = POST_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/flow/port_placement.tcl PORT_REGISTER_DEPTH=2.16 \
                           PLACE_DENSITY=0.52 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/partition_route_reserve.tcl \
                           PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/partition_recover.tcl $(G1125_SPARES) SPARE_GRID=8x4
G1125_crosstalk_FILES    = flow/port_placement.tcl flow/partition_route_reserve.tcl flow/partition_recover.tcl \
                           flow/scan_enable_tree.tcl $(G1125_SPARE_FILES)
G1125_chautauqua_LAYOUT  = CLOCK_TAP_LEAD=stream0:80,stream1:80,stream2:40,u_lane3:-17 \
                           PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scan_out_hold.tcl \
                           POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair_1125.tcl ROUTED_SETUP_MARGIN=45 \
                           $(G1125_SPARES) SPARE_CENTRES=$(G1125_TOP_SPARE_CENTRES) \
                           SPARE_GATE_GROUPS=$(G1125_TOP_SPARE_GATE_GROUPS) SPARE_SECOND_CLOCK=cfg_clk:host \
                           POST_DETAIL_PLACE_TCL=$(CURDIR)/flow/spare_second_clock.tcl
G1125_chautauqua_FILES   = flow/scan_out_hold.tcl tools/routed_repair_1125.tcl $(G1125_SPARE_FILES) \
                           flow/spare_second_clock.tcl

# SPARE CELLS
# Fixed clusters for metal-only fixes, placed on the rows after the power
# grid (flow/spare_cells.tcl), so that every cell of a level lies within
# 20 um of one. The partitions spread them over the core on a grid whose
# pitch keeps the farthest corner of a cell 17.6 um (lane) and 18.1 um
# (crosstalk) from a centre. The top's logic lies only in the channels and
# strips, so its 31 centres follow them: a cell of a 10.8 um channel is
# within 20 um of a centre only up to about 14 um along it, which gives 12
# along the row channel, three in each vertical channel beside u_crosstalk,
# three between u_lane0 and u_lane1, three in the strip beside the notch,
# three in the north strip and four in the slot. The west margin's rows (1.1 um)
# can't hold a scan flop and take gate-only groups. Clusters that overlap a
# fence join its group, and the fence grows to hold them, before global
# placement (flow/spare_groups.tcl).
# The clusters within reach of the host fence hold a third flop, on cfg_clk.
# The cfg_clk reset synchronizer (u_cfg_reset) holds the only cfg_clk
# registers outside that fence, which the placer puts in the row channel near
# (144, 81), 85 um from those flops. After the placement's repair the cluster
# nearest to such a register takes a cfg_clk flop of its own, on a free place
# (flow/spare_second_clock.tcl, which runs the level's own repair first).
G1125_SPARES      = POST_PDN_TCL=$(CURDIR)/flow/spare_cells.tcl PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/spare_groups.tcl \
                    SPARE_CLOCK=core_clk
G1125_SPARE_FILES = flow/spare_cells.tcl flow/spare_groups.tcl
G1125_TOP_SPARE_CENTRES = $(subst $(eval) ,$(comma),$(strip \
  15.9:78.8 43.6:78.8 71.4:78.8 99.1:78.8 126.9:78.8 154.6:78.8 \
  183.7:77 212.7:77 241.8:77 270.9:77 299.9:77 329:77.5 \
  80:12 80:35 80:58 80:98 80:120 80:142 242:12 242:35 242:58 \
  162.5:96 162.5:121 162.5:147 90:158.8 120:158.8 150:158.8 \
  327:10 327:28 327:46 327:64))
G1125_TOP_SPARE_GATE_GROUPS = 0.6:12,0.6:36,0.6:58,0.6:100

# SYNTHESIS OF THE LANE
# Mapped at 888.889 ps, the lane came out 6.8% larger (2,869 against 2,686 um2
# of cells, 58.6% of the core at the floorplan, over the 57% that the target
# allows), because synthesis sizes for its own estimate of the wires. The lane
# is therefore synthesized against release 1.0's constraints, and the layout's
# repair, which sees the placed wires, sizes it for the faster clock.
G1125_lane_SYNTH_SDC = constraints/lane.func.sdc

G1125_MAKE = $(MAKE) --no-print-directory BUILD=$(G1125) RTL_DIR=$(G1125_TREE)/rtl \
  TEST_DIR=$(G1125_TREE)/tests SDC_DIR=constraints/1125 CHECKS_OUT=$(G1125)/checks \
  CLOCK_TREE_OPTIONS="$(PARTITION_CLOCK_TREE_OPTIONS_1125)" TOP_CLOCK_TREE_OPTIONS="$(TOP_CLOCK_TREE_OPTIONS)" \
  lane_SYNTH_SDC=$(G1125_lane_SYNTH_SDC) \
  $(foreach level,$(LEVELS),$(level)_LAYOUT_SETTINGS="$(G1125_$(level)_LAYOUT)" \
    $(level)_LAYOUT_FILES="$(G1125_$(level)_FILES)")

# SOURCES
# The released tree with the final revision's patch, then the grade's: the
# cases of release 1.2 (grade/1125-cases.patch) and the power recovery of
# release 1.3 (grade/1125-power.patch). The power patch stops the clock of a
# delay line or pipeline stage only in a cycle in which it would load its
# own value, so every register holds what release 1.2's RTL would hold, and
# an assertion in the RTL checks that in every bench run (runs 24 and 25).
$(G1125)/stamps/tree: FORCE
	$(call stamp,$@,eco/final.patch $(G1125_PATCHES) $(FROZEN_FILES),)

$(G1125_TREE)/applied: $(G1125)/stamps/tree
	rm -rf $(G1125_TREE)
	mkdir -p $(G1125_TREE)
	cp -r rtl tb tests $(G1125_TREE)/
	patch -s -p1 -d $(G1125_TREE) < eco/final.patch
	$(foreach patch,$(G1125_PATCHES),patch -s -p1 -d $(G1125_TREE) < $(patch) &&) true
	touch $@

# CASES OF RELEASE 1.2
# Cases added to the final revision after its release, written by the model
# into a copy of the patched tree and kept as a patch of their own, applied
# after the final revision's. The released cases stay byte-identical, so the
# patch may only add case folders.
G1125_NEW_CASES = enable_timing skew_sweep overflow_rails
G1125_CASES_PATCH = grade/1125-cases.patch
.PHONY: 1125-cases-patch
1125-cases-patch:
	@test -n "$(G1125_NEW_CASES)" || { echo "FAIL no new case is named"; exit 1; }
	rm -rf $(G1125)/cases && mkdir -p $(G1125)/cases/a
	cp -r rtl tb tests $(G1125)/cases/a/
	patch -s -p1 -d $(G1125)/cases/a < eco/final.patch
	cp -r $(G1125)/cases/a $(G1125)/cases/b
	python3 model/make_cases.py --final --output $(G1125)/cases/b/tests/cases $(G1125_NEW_CASES)
	cd $(G1125)/cases && { diff -ruN a b > cases.patch; test $$? -le 1; }
	@cd $(G1125)/cases && for file in $$(sed -n 's|^+++ b/\([^\t ]*\).*|\1|p' cases.patch); do \
	  case $$file in tests/cases/*/*.hex) ;; *) echo "FAIL the cases patch writes $$file"; exit 1;; esac; \
	  test ! -e a/$$file || { echo "FAIL the cases patch changes the released $$file"; exit 1; }; done
	{ echo "Cases of release 1.2, written by make 1125-cases-patch from model/make_cases.py."; \
	  echo "Do not edit: change the model or the case and write the patch again."; \
	  cat $(G1125)/cases/cases.patch; } > $(G1125_CASES_PATCH)

# LAYOUT
# The partitions side by side at four threads each, then the top at eight.
# The thread counts are fixed, so that a clean build repeats these results.
# Each level's stages run one at a time (-j1): the flow's stage targets on one
# command line would otherwise share the job slots and overtake each other.
.PHONY: 1125-tree 1125-partitions 1125-lane 1125-crosstalk 1125-top 1125-layout
1125-tree: $(G1125_TREE)/applied

1125-partitions: $(G1125_TREE)/applied
	$(MAKE) --no-print-directory -j2 1125-lane 1125-crosstalk

1125-lane: $(G1125_TREE)/applied
	$(G1125_MAKE) -j1 THREADS=4 def-lane views-lane gds-lane loop-timing

1125-crosstalk: $(G1125_TREE)/applied
	$(G1125_MAKE) -j1 THREADS=4 def-crosstalk views-crosstalk gds-crosstalk

# A change to a partition is judged at global route, on its timing, overflow
# and power estimate, before it is routed in detail.
.PHONY: 1125-global-route
1125-global-route: $(G1125_TREE)/applied
	$(MAKE) --no-print-directory -j2 1125-global-route-lane 1125-global-route-crosstalk

1125-global-route-%: $(G1125_TREE)/applied
	$(G1125_MAKE) -j1 THREADS=4 global-route-$*

1125-top: 1125-partitions
	$(G1125_MAKE) -j1 THREADS=8 def-$(TOP) gds-top views-top
	$(MAKE) --no-print-directory $(G1125)/$(TOP)/flat_timing.txt

1125-layout: 1125-top

# FLAT TIMING
# Every level's routed netlist and parasitics, each mode at each corner in a
# session of its own. Every session runs, and the target fails at the end if
# one of them found a negative slack or wrote no report.
G1125_TOP_RESULTS = $(G1125)/$(TOP)/routed/orfs/results/asap7/$(TOP)/base
G1125_FLAT_SETTINGS = RESULTS=$(abspath $(G1125_TOP_RESULTS)) SRAM_LIBS="$(SRAM_LIBS)" \
  SDC_DIR=$(abspath constraints/1125) \
  PARTITION_RESULTS="$(foreach part,$(PARTITIONS),$(abspath $(G1125)/$(part)/orfs/results/asap7/$(part)/base))"
G1125_FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
G1125_FLAT_REPORTS = $(addprefix $(G1125)/$(TOP)/flat_timing_,$(addsuffix .txt,$(G1125_FLAT_RUNS)))

g1125_flat_settings = MODE=$(word 1,$(subst _, ,$1)) FLAT_CORNERS=$(word 2,$(subst _, ,$1)) FLAT_OUTPUT=flat_timing_$1.txt

define g1125_flat
-$(call layout_script,$(TOP),flow/top_flat_timing.tcl,flat_timing_$1.log,$(call g1125_flat_settings,$1) $(G1125_FLAT_SETTINGS),$(G1125)/$(TOP))

endef

$(G1125)/$(TOP)/flat_timing.txt: $(G1125)/$(TOP)/final.def $(foreach part,$(PARTITIONS),$(G1125)/$(part)/final.def) \
    flow/top_flat_timing.tcl
	rm -f $(G1125_FLAT_REPORTS) $@
	$(foreach run,$(G1125_FLAT_RUNS),$(call g1125_flat,$(run)))
	@for report in $(G1125_FLAT_REPORTS); do \
	  test -s $$report || { echo "FAIL flat timing: no report $$report"; exit 1; }; done
	cat $(G1125_FLAT_REPORTS) > $@.all
	@if grep -E '^WORST .* -[0-9.]+ ps' $@.all; then echo "FAIL flat timing"; exit 1; fi
	mv $@.all $@

# OWN CHECKS
# Scan shift through the placed levels, four-state reset of the synthesized
# netlists, the adaptation bound, the floorplan targets of each level (the
# lane's are the final revision's) and the reach of the spare cells. The
# crosstalk partition recovers thresholds only before detailed routing, so
# its SLVT share is judged on the routed DEF (routed-figures-1125): release
# 1.4's placed partition has 38.3% SLVT cells and its routed one 33.6%.
.PHONY: 1125-checks
1125-checks: 1125-layout
	$(G1125_MAKE) $(addprefix check-scan-,$(LEVELS)) $(addprefix check-four-state-,$(LEVELS)) check-adaptation
	$(MAKE) --no-print-directory 1125-negative-rail
	python3 scripts/check_floorplan.py lane $(G1125)/lane/placed.def --netlist $(G1125)/lane/synth.v --revision final
	python3 scripts/check_floorplan.py crosstalk $(G1125)/crosstalk/placed.def --netlist $(G1125)/crosstalk/synth.v \
	  --only utilization,macros,keepout,pins,layers,scan
	python3 scripts/check_floorplan.py $(TOP) $(G1125)/$(TOP)/placed.def --netlist $(G1125)/$(TOP)/synth.v \
	  --lef $(G1125)/lane/abstract/lane.lef --lef $(G1125)/crosstalk/abstract/crosstalk.lef
	$(MAKE) --no-print-directory 1125-spares
	$(MAKE) --no-print-directory 1125-gate-enable-timing
	$(MAKE) --no-print-directory 1125-held-values

# CLOCK GATE ENABLES
# Every clock gate's enable at the slow corner on the routed partition,
# timed against the gate's own clock pin. The rules are read by the grade's
# own make, whose BUILD is the grade's folder.
define gate_enable_rules
$(BUILD)/$1/gate_enable_timing.txt: $(BUILD)/$1/final.def flow/gate_enable_timing.tcl
	$$(call layout_script,$1,flow/gate_enable_timing.tcl,gate_enable_timing.log)
endef
$(foreach part,$(PARTITIONS),$(eval $(call gate_enable_rules,$(part))))

.PHONY: gate-enable-timing 1125-gate-enable-timing
gate-enable-timing: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/gate_enable_timing.txt)

# The lane's report with one slack made negative must fail the check.
1125-gate-enable-timing:
	$(G1125_MAKE) -j1 THREADS=4 gate-enable-timing
	python3 scripts/gate_enable_check.py $(foreach part,$(PARTITIONS),$(G1125)/$(part)/gate_enable_timing.txt)
	@mkdir -p $(G1125)/checks
	sed '2s/ max \([0-9]\)/ max -\1/' $(G1125)/lane/gate_enable_timing.txt > $(G1125)/checks/gate_enable_negative.txt
	@if python3 scripts/gate_enable_check.py $(G1125)/checks/gate_enable_negative.txt; then \
	  echo "FAIL the enable check passes a negative slack"; exit 1; fi
	@echo "PASS the enable check fails on a negative slack"

# SPARE CELLS OF EVERY LEVEL
# Reach, counts, areas and chains on the placed and the routed DEF, and the
# spare-cell lists for the hand-off from the routed one. The lane without its
# corner cluster must fail the check, which shows that it can fail, and so
# must the lane with a spare flop moved behind a clock gate, since the spare
# flops stay on free-running leaves.
G1125_SPARES_OUT = $(G1125)/spares
g1125_spare_options = $(if $(filter $(TOP),$1),$(foreach part,$(PARTITIONS),--lef $(G1125)/$(part)/$2/$(part).lef) \
  --second-clock cfg_clk:host)

.PHONY: 1125-spares
1125-spares:
	@mkdir -p $(G1125_SPARES_OUT)
	$(foreach level,$(LEVELS),python3 scripts/spare_reach.py $(level) $(G1125)/$(level)/placed.def \
	  $(call g1125_spare_options,$(level),abstract) > $(G1125_SPARES_OUT)/$(level)_placed.txt \
	  || { cat $(G1125_SPARES_OUT)/$(level)_placed.txt; exit 1; }; tail -1 $(G1125_SPARES_OUT)/$(level)_placed.txt;)
	$(foreach level,$(LEVELS),python3 scripts/spare_reach.py $(level) $(G1125)/$(level)/final.def \
	  $(call g1125_spare_options,$(level),views) --list $(G1125_SPARES_OUT)/$(level).tsv > $(G1125_SPARES_OUT)/$(level)_final.txt \
	  || { cat $(G1125_SPARES_OUT)/$(level)_final.txt; exit 1; }; tail -1 $(G1125_SPARES_OUT)/$(level)_final.txt;)
	@if python3 scripts/spare_reach.py lane $(G1125)/lane/final.def --drop-cluster 0 > $(G1125_SPARES_OUT)/lane_without_0.txt; then \
	  echo "FAIL the reach check passes the lane without cluster 0"; exit 1; fi
	@grep '^FAIL' $(G1125_SPARES_OUT)/lane_without_0.txt | head -2
	@echo "PASS the reach check fails on the lane without cluster 0"
	python3 scripts/def_move_pin.py $(G1125)/lane/final.def spare_0_0 CLK --to-driver-of u_ffe.u_line_gate.u_icg GCLK \
	  > $(G1125_SPARES_OUT)/lane_gated_spare.def
	@if python3 scripts/spare_reach.py lane $(G1125_SPARES_OUT)/lane_gated_spare.def > $(G1125_SPARES_OUT)/lane_gated_spare.txt; then \
	  echo "FAIL the reach check passes a spare flop behind a clock gate"; exit 1; fi
	@grep '^FAIL.*clock gate' $(G1125_SPARES_OUT)/lane_gated_spare.txt | head -2
	@echo "PASS the reach check fails on a spare flop behind a clock gate"

# NEGATIVE RAIL
# A mutant of the negative saturation constant, in the shared LMS update
# (FFE, DFE and crosstalk taps) and in the echo update, must fail the
# overflow_rails case, which reads every tap back at the rail.
.PHONY: 1125-negative-rail
1125-negative-rail: $(G1125_TREE)/applied
	python3 scripts/constant_mutant.py --tree $(G1125_TREE) --test overflow_rails --work $(G1125)/checks/rail/lms \
	  --edit rtl/common/lms_update.sv "20'h80000 :" "20'h80001 :" -j $(THREADS)
	python3 scripts/constant_mutant.py --tree $(G1125_TREE) --test overflow_rails --work $(G1125)/checks/rail/echo \
	  --edit rtl/lane/lane_echo_update.sv "20'h80000 :" "20'h80001 :" -j $(THREADS)

# HELD VALUES
# A delay line whose gate closes one edge early must fail the RTL's own
# held-value assertion in the workload's run, and so must an accumulator's
# upper-part gate that never opens and an FFE sample ring one word short.
# The carry reach condition is checked against its definition, which a
# gate that opens too often must fail.
.PHONY: 1125-held-values
1125-held-values: $(G1125_TREE)/applied
	python3 scripts/constant_mutant.py --tree $(G1125_TREE) --test echo_workload --work $(G1125)/checks/held \
	  --edit rtl/common/line_hold.sv "RUN_WIDTH'(DEPTH - 2)" "RUN_WIDTH'(DEPTH - 3)" -j $(THREADS)
	@grep -m1 'Assertion failed.*held while' $(G1125)/checks/held/mutant/run.log \
	  || { echo "FAIL the early gate does not fail a held-value assertion"; exit 1; }
	@echo "PASS a line gate that closes one edge early fails the held-value assertion"
	python3 scripts/constant_mutant.py --tree $(G1125_TREE) --test echo_workload --work $(G1125)/checks/held_upper \
	  --edit rtl/lane/lane_echo.sv "tap_enable[tap] & reach[tap])" "tap_enable[tap] & reach[tap] & 1'b0)" -j $(THREADS)
	@grep -m1 'Assertion failed.*upper part held' $(G1125)/checks/held_upper/mutant/run.log \
	  || { echo "FAIL an upper-part gate that never opens does not fail a held-value assertion"; exit 1; }
	@echo "PASS an upper-part gate that never opens fails the held-value assertion"
	python3 scripts/constant_mutant.py --tree $(G1125_TREE) --test echo_workload --work $(G1125)/checks/held_ring \
	  --edit rtl/lane/lane_ffe.sv "POINTER_WIDTH'(RING - 1)" "POINTER_WIDTH'(RING - 2)" -j $(THREADS)
	@grep -m1 'Assertion failed.*regressors differ' $(G1125)/checks/held_ring/mutant/run.log \
	  || { echo "FAIL a ring one word short does not fail the regressor assertion"; exit 1; }
	@echo "PASS an FFE ring one word short fails the regressor assertion"
	python3 scripts/constant_mutant.py --tree $(G1125_TREE) --test echo_workload --work $(G1125)/checks/reach \
	  --edit rtl/common/carry_reach.sv "(zeros_high & (size[0] | zeros_low))" "(zeros_high & (1'b1))" -j $(THREADS)
	@grep -m1 'Assertion failed.*carry reach' $(G1125)/checks/reach/mutant/run.log \
	  || { echo "FAIL a gate that opens too often does not fail the carry reach assertion"; exit 1; }
	@echo "PASS an upper-part gate that opens too often fails the carry reach assertion"

# SIGN-OFF
# The released routed DEFs hold the grade's outline and pins, so they are
# built first. The partitions' runs come before the top's, which reads them.
G1125_CONFIGS = lane-1125 crosstalk-1125 $(TOP)-1125
.PHONY: signoff-1125 1125-released 1125-signoff-runs routed-figures-1125 release-1125
1125-released: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)

signoff-1125:
	$(MAKE) 1125-released
	$(MAKE) 1125-checks
	$(MAKE) 1125-signoff-runs
	$(MAKE) routed-figures-1125

1125-signoff-runs:
	$(foreach config,$(G1125_CONFIGS),signoff run signoff/$(config).toml $(SIGNOFF_FLAGS) &&) true

# Global route overflow at every level, setup and hold together at every
# partition port, the LMS accumulators' setup slack in each partition's own
# run (at least 15 ps, review case G1), the static drop of each rail,
# partition and top added, against the specification's 3%, the SLVT share
# of every routed level, the spare cells' share of power, and the power
# breakdown with the logic power
routed-figures-1125:
	$(call route_overflow,$(foreach part,$(PARTITIONS),$(G1125)/$(part)/orfs/logs/asap7/$(part)/base/5_1_grt.log) \
	  $(G1125)/$(TOP)/routed/orfs/logs/asap7/$(TOP)/base/5_1_grt.log)
	python3 scripts/port_window.py $(BUILD)/signoff/lane-1125
	python3 scripts/port_window.py $(BUILD)/signoff/crosstalk-1125
	python3 scripts/accumulator_slack.py $(BUILD)/signoff/lane-1125 --min 15
	python3 scripts/accumulator_slack.py $(BUILD)/signoff/crosstalk-1125 --min 15
	python3 scripts/ir_sum.py --top $(BUILD)/signoff/$(TOP)-1125 $(BUILD)/signoff/lane-1125 $(BUILD)/signoff/crosstalk-1125
	python3 scripts/spare_power.py $(foreach config,$(G1125_CONFIGS),$(BUILD)/signoff/$(config))
	python3 scripts/power_breakdown.py --signoff $(BUILD)/signoff --out $(G1125)/power
	python3 scripts/check_floorplan.py lane $(G1125)/lane/final.def --netlist $(G1125)/lane/synth.v --only slvt
	python3 scripts/check_floorplan.py crosstalk $(G1125)/crosstalk/final.def --netlist $(G1125)/crosstalk/synth.v --only slvt
	python3 scripts/check_floorplan.py $(TOP) $(G1125)/$(TOP)/final.def --netlist $(G1125)/$(TOP)/synth.v \
	  --lef $(G1125)/lane/views/lane.lef --lef $(G1125)/crosstalk/views/crosstalk.lef --only slvt

# The release bars at each level of the grade, each run in its own folder
release-1125:
	@failed=""; \
	for config in $(G1125_CONFIGS); do \
	  signoff run signoff/$$config.toml --release --out $(BUILD)/release/$$config || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "release bars failed at:$$failed"; exit 1; fi

# HAND-OFF VIEWS
# The grade's folder beside those of release 1.0, with the grade's constraints
# and each level's spare-cell list
HANDOFF_1125 = $(HANDOFF)/1125
.PHONY: handoff-1125
handoff-1125: 1125-layout
	rm -rf $(HANDOFF_1125)
	$(foreach level,$(PARTITIONS),mkdir -p $(HANDOFF_1125)/$(level) && \
	  cp $(G1125)/$(level)/final.gds $(HANDOFF_1125)/$(level)/$(level).gds && \
	  cp $(addprefix $(G1125)/$(level)/views/$(level),$(VIEW_SUFFIXES)) $(HANDOFF_1125)/$(level)/ && \
	  cp $(G1125)/$(level)/orfs/results/asap7/$(level)/base/6_final.v $(HANDOFF_1125)/$(level)/$(level).v && \
	  cp $(G1125)/$(level)/orfs/results/asap7/$(level)/base/6_final.spef $(HANDOFF_1125)/$(level)/$(level).spef && \
	  cp constraints/1125/$(level).func.sdc constraints/1125/$(level).shift.sdc $(HANDOFF_1125)/$(level)/ &&) true
	$(call handoff_top,1125,$(G1125))
	$(MAKE) --no-print-directory 1125-spares
	$(foreach level,$(LEVELS),cp $(G1125_SPARES_OUT)/$(level).tsv $(HANDOFF_1125)/$(level)/$(level).spares.tsv &&) true
	python3 scripts/manifest.py $(HANDOFF_1125)

# PICTURES OF THE GRADE'S ROUTED LEVELS
# Each level is drawn routed, and once more with its spare cells alone.
.PHONY: pictures-1125
pictures-1125: runs/lane-1125.png runs/crosstalk-1125.png runs/$(TOP)-1125.png \
  runs/lane-1125-spares.png runs/crosstalk-1125-spares.png runs/$(TOP)-1125-spares.png

runs/lane-1125.png: $(G1125)/lane/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS),$@,0.18,u_deskew.u_ram.u_macro)

runs/crosstalk-1125.png: $(G1125)/crosstalk/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS),$@,0.3)

runs/$(TOP)-1125.png: $(G1125)/$(TOP)/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS) $(foreach part,$(PARTITIONS),$(G1125)/$(part)/views/$(part).lef),$@,0.45)

runs/lane-1125-spares.png: $(G1125)/lane/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS),$@,0.18,,spare_* u_deskew.u_ram.u_macro)

runs/crosstalk-1125-spares.png: $(G1125)/crosstalk/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS),$@,0.3,,spare_*)

runs/$(TOP)-1125-spares.png: $(G1125)/$(TOP)/final.def flow/picture.tcl
	$(call picture,$<,$(LAYOUT_LEFS) $(foreach part,$(PARTITIONS),$(G1125)/$(part)/views/$(part).lef),$@,0.25,,spare_* u_lane* u_crosstalk)

# POWER BREAKDOWN
# Each level's power from its sign-off run, by unit, threshold class and clock
# gate, and the logic power that the grade's power goal is on: the top's
# power less the four SRAM instances as the command counts them. The test
# runs the script on a small written run and on broken copies of it, each of
# which must fail with its own message.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_OUT ?= $(G1125)/power
G1125_POWER_TEST = $(G1125)/power-test

.PHONY: 1125-power-breakdown 1125-power-breakdown-test
1125-power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --out $(POWER_OUT)

# $(call g1125_power_bad,CASE,COMMAND ON THE COPY,EXPECTED MESSAGE)
define g1125_power_bad
	rm -rf $(G1125_POWER_TEST)/$1 && cp -r $(G1125_POWER_TEST)/good $(G1125_POWER_TEST)/$1
	cd $(G1125_POWER_TEST)/$1 && $2
	@if python3 scripts/power_breakdown.py --signoff $(G1125_POWER_TEST)/$1 --out $(G1125_POWER_TEST)/$1-out \
	  > $(G1125_POWER_TEST)/$1.log; then echo "FAIL the power breakdown passes the case $1"; exit 1; fi
	@grep -E '^FAIL power breakdown: .*$3' $(G1125_POWER_TEST)/$1.log \
	  || { cat $(G1125_POWER_TEST)/$1.log; echo "FAIL the case $1 fails without the message '$3'"; exit 1; }

endef

1125-power-breakdown-test:
	rm -rf $(G1125_POWER_TEST)
	python3 scripts/power_breakdown_case.py $(G1125_POWER_TEST)/good
	python3 scripts/power_breakdown.py --signoff $(G1125_POWER_TEST)/good --out $(G1125_POWER_TEST)/good-out \
	  > $(G1125_POWER_TEST)/good.log || { cat $(G1125_POWER_TEST)/good.log; exit 1; }
	@tail -2 $(G1125_POWER_TEST)/good.log
	$(call g1125_power_bad,truncated,head -c -30 lane-1125/power/instances.tsv > cut && mv cut lane-1125/power/instances.tsv,instances.tsv line [0-9]+ is not read)
	$(call g1125_power_bad,no-figure,sed -i 's/"internal_power_mw"/"internal_power"/' crosstalk-1125/report.json,has no figure internal_power_mw)
	$(call g1125_power_bad,no-spares,sed -i '/^spare_/d' chautauqua-1125/power/instances.tsv,the unit spares is empty)
	$(call g1125_power_bad,no-lms,sed -i 's/accumulator\[0\]/tap[0]/' lane-1125/power/instances.tsv lane-1125/layout/final.v,no register of the unit LMS updaters)
	$(call g1125_power_bad,sum,sed -i '/^clkbuf_leaf_1_core_clk/d' lane-1125/power/instances.tsv,units sum to .* against power_mw)
	$(call g1125_power_bad,activity,sed -i '3s/{.*}/{fast}/' lane-1125/activity/activity.tcl,activity.tcl line 3 is not read)
	$(call g1125_power_bad,own-run,sed -i 's/each lane counts with the [0-9.]*/each lane counts with the 9.99/' chautauqua-1125/report.json,own run reads)
	$(call g1125_power_bad,no-netlist,rm lane-1125/layout/final.v,final.v is missing)
	$(call g1125_power_bad,window,sed -i 's/+so_from_ns=[0-9.]* //' crosstalk-1125/activity/run.log.cmd,has the activity window .* not the top)
	@echo "PASS the power breakdown passes the written run and fails each broken copy"

include grade/power.mk
