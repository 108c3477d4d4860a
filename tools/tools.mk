# TOOLS
# Synthesis is gatesyn, layout is laypnr under OpenROAD-flow-scripts, and
# equivalence is eqcheck. Everything that names them stays in this folder.
FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS_EXE   ?= gatesyn
LAYOUT_EXE      ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
PICTURE_EXE     ?= openroad
SIGNOFF_HOME    ?= /opt/signoff

# SYNTHESIS
# $(call synthesize,LEVEL), against LEVEL_SYNTH_SDC where a speed grade sets
# one and the level's layout constraints otherwise
define synthesize
	@mkdir -p $(BUILD)/$1/synth
	@echo "synthesis of $1"
	cd $(BUILD)/$1/synth && env SYNTH_TOP=$1 SYNTH_OUT=$(abspath $(BUILD)/$1/synth) \
	  SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$($1_BLACKBOXES)" \
	  SYNTH_PARAMETERS="$($1_PARAMETERS)" SYNTH_SOURCES="$(abspath $($1_SOURCES))" \
	  SYNTH_SDC=$(abspath $(or $($1_SYNTH_SDC),$($1_SDC))) SYNTH_SDC_DIR=$(SIGNOFF_HOME) SYNTH_RESETS="$($1_RESETS)" \
	  SYNTH_NETLIST=$(abspath $(BUILD)/$1/synth.v) \
	  $(SYNTHESIS_EXE) --run-record run.json $(CURDIR)/tools/synth.tcl > synth.log 2>&1 \
	  || { tail -30 synth.log; exit 1; }
endef

# LAYOUT
# $(call layout,LEVEL,ORFS TARGETS[,CONFIGURATION[,SETTINGS]])
# LEVEL_LAYOUT_SETTINGS, which a speed grade's make file sets, goes last on
# the command line and so overrides the level's configuration.
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(or $3,flow/$1/config.mk) LEVEL=$1 FLOW_DIR=$(CURDIR)/flow \
	  BUILD_DIR=$(abspath $(BUILD)) WORK_HOME=$(abspath $(BUILD)/$1/orfs) \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
	  SDC_FILE=$(abspath $($1_SDC)) SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$1/synth.v) \
	  DONT_USE_CELLS="$(DONT_USE)" $4 $($1_LAYOUT_SETTINGS) $2
endef

# CLOCK TREE AND ROUTING
# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The
# bound keeps the port registers near the mean arrival that the port budgets
# count from, and the slew aim keeps clock pins under the sign-off limit.
CLOCK_TREE_OPTIONS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_slew 60

# The speed grade's partitions. At -max_skew 25 laypnr holds 49 ps of the
# limit back for skew on purpose (CTS-0911) and pads the free-running
# branches with small buffers to the latest gated one. At 65 ps the lane's
# tree takes 107 buffers instead of 160 and comes 36 ps earlier at the slow
# corner (the crosstalk partition's 14 ps), so the derates on the clock paths
# of the port registers and their reference register take less of the port
# windows.
PARTITION_CLOCK_TREE_OPTIONS_1125 = -sink_clustering_enable -repair_clock_nets -max_skew 65 -max_slew 60

# Detailed routing takes a few ps of hold from registers that input ports feed,
# which the global routes don't show. laypnr's own repair on extracted wires
# mends them after the route.
ROUTED_REPAIR = tools/routed_repair.tcl

# Edges that global route leaves over the adjusted capacity, read from the
# stage's log: $(call route_overflow,LOGS) fails on any at the end of a log.
route_overflow = python3 tools/route_overflow.py $1

# $(call layout_late,LEVEL,ORFS TARGETS) runs the stages from the clock tree on
define layout_late
	$(call layout,$1,$2,flow/route.mk,CTS_ARGS="$(CLOCK_TREE_OPTIONS)" \
	  POST_DETAIL_ROUTE_TCL=$(CURDIR)/$(ROUTED_REPAIR) TIMING_SDC=$(abspath $($1_SDC)))
endef

# $(call layout_script,LEVEL,SCRIPT,LOG,SETTINGS[,FOLDER]) runs one of the flow's own
# scripts in the level's build folder, or in FOLDER
define layout_script
	@cd $(or $5,$(BUILD)/$1) && env FLOW_DIR=$(CURDIR)/flow LEVEL=$1 RESULTS=$(abspath $(BUILD)/$1/orfs/results/asap7/$1/base) \
	  SDC_FILE=$(abspath $($1_SDC)) CELL_LIBS="$(CELL_LIBS)" FAST_CELL_LIBS="$(FAST_CELL_LIBS)" TYPICAL_CELL_LIBS="$(TYPICAL_CELL_LIBS)" \
	  EXTRA_LIBS="$($1_EXTRA_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $4 \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit $(CURDIR)/$2 > $3 2>&1 \
	  || { tail -30 $3; exit 1; }
endef

# PLACED DESIGN CHECK
# $(call check_placed,LEVEL): the flow's own check, then the session's log for
# constraints that matched nothing (laypnr warns of them as "not found" or
# "does nothing").
define check_placed
	$(call layout_script,$1,flow/check_place.tcl,check_place.log)
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(BUILD)/$1/check_place.log; then \
	  echo "FAIL constraints of $($1_SDC) match nothing"; exit 1; fi
endef

# EQUIVALENCE
# $(call equivalence,LEVEL): the placed netlist, scan outputs removed and
# scan_en held at 0, against the RTL. eqcheck refuses paths through links and
# inputs in its own folder, so it runs in the real folder with inputs below.
EQUIVALENCE_LIBS = $(CELL_LIBS) $(SRAM_LIBS) $($1_EQUIVALENCE_LIBS)
define equivalence
	rm -rf $(BUILD)/$1/equivalence && mkdir -p $(BUILD)/$1/equivalence/in
	$(SYNTHESIS_EXE) ref --top $1 $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  $(addprefix --blackbox ,$($1_BLACKBOXES)) --remove-port scan_out \
	  --findings $(BUILD)/$1/equivalence/in/findings.txt -o $(BUILD)/$1/equivalence/in/ref.v \
	  $($1_SOURCES) > $(BUILD)/$1/equivalence/ref.log 2>&1 || { tail $(BUILD)/$1/equivalence/ref.log; exit 1; }
	$(call layout_script,$1,flow/write_netlist.tcl,equivalence/netlist.log)
	python3 tools/remove_ports.py $(BUILD)/$1/equivalence/placed_full.v $(BUILD)/$1/equivalence/in/placed.v scan_out
	cp -r $(BUILD)/$1/synth/stages $(BUILD)/$1/equivalence/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$1'"; \
	  echo "verilog_design2_top: '$1'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma),$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma),$(foreach clock,$($1_CLOCKS),'$(clock)'))]"; \
	  $(if $(word 2,$($1_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(BUILD)/$1/equivalence/job.yaml
	cd $(realpath $(BUILD))/$1/equivalence && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL equivalence of $1 (exit $$status)"; exit 1; fi
endef
comma := ,

# SIMULATION OF THE BENCH AS A PROGRAM
# $(call verilate,TOP,OBJECT FOLDER,FILES AND OPTIONS) builds OBJECT FOLDER/bench.
# Unknown starting values are drawn as in sign-off's activity run, and
# bench_run_options gives that run's seed.
SIMULATOR_EXE ?= poppy
define verilate
	$(SIMULATOR_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module $1 --Mdir $2 -o bench -j $(THREADS) $3
endef
bench_run_options = +verilator+seed+1

# PICTURE
# laypnr draws no pictures, so OpenROAD itself reads the DEF.
# $(call picture,DEF,LEFS,PNG,MICRONS PER PIXEL,INSTANCES TO OUTLINE[,ONLY THESE INSTANCES])
define picture
	@mkdir -p $(BUILD)/pictures
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(abspath $2)" PICTURE_DEF=$(abspath $1) \
	  PICTURE_FILE=$(abspath $3) PICTURE_RESOLUTION=$4 PICTURE_OUTLINE="$5" $(if $6,PICTURE_ONLY="$6") \
	  $(PICTURE_EXE) -no_splash -exit $(CURDIR)/flow/picture.tcl > $(BUILD)/pictures/$(notdir $3).log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/$(notdir $3).log; exit 1; }
endef

# The top balances its taps against the partitions' own trees itself, so
# laypnr's tree builder must not delay one tree behind another for hold.
TOP_CLOCK_TREE_OPTIONS = $(CLOCK_TREE_OPTIONS) -no_tree_balance
