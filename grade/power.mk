# POWER ESTIMATE BEFORE DETAILED ROUTING
# A partition's power at the typical corner on the workload, from its
# database at placement, clock tree or global route (or routed, with its
# SPEF), so that a change to the layout is judged before it is routed.
# Activity comes by pin name from the activity file of an earlier sign-off
# run of the same level. A clock gate that the earlier run did not have takes
# its open share from a bench run of the grade's RTL (1125-gate-share).
#   make 1125-power-estimate LEVEL=lane STAGE=5_1_grt ACTIVITY=... GATE_SHARE=...
G1125_GATE_SHARE = $(G1125)/gate_share
POWER_LEVEL   = $(or $(LEVEL),lane)
STAGE        ?= 5_1_grt
POWER_RESULTS ?= $(G1125)/$(POWER_LEVEL)/orfs/results/asap7/$(POWER_LEVEL)/base
ACTIVITY     ?= $(BUILD)/signoff/$(POWER_LEVEL)-1125/activity/activity.tcl
GATE_SHARE   ?= $(G1125_GATE_SHARE)/$(POWER_LEVEL).txt
ESTIMATE_OUT    ?= $(G1125)/power_estimate/$(POWER_LEVEL)-$(STAGE)
PARASITICS   ?= auto
POWER_CORNER ?= typical

# The specification's power of each macro, which sign-off adds to its own
# Liberty power, read from the level's limits (CELL:MW)
power_macro_mw = $(shell sed -n 's/^macro_mw *= *{ *\([A-Za-z0-9_]*\) *= *\([0-9.]*\) *}.*/\1:\2/p' \
  signoff/$1-1125.limits.toml)

# $(call power_estimate,LEVEL,STAGE,RESULTS,ACTIVITY,GATE SHARE,OUTPUT FOLDER)
define power_estimate
	@test -n "$(filter $1,$(PARTITIONS))" || { echo "FAIL a power estimate is made for a partition ($(PARTITIONS)), not $1"; exit 1; }
	@test -s $3/$2.odb || { echo "FAIL no database $3/$2.odb"; exit 1; }
	@test -s $4 || { echo "FAIL no activity file $4"; exit 1; }
	rm -rf $6 && mkdir -p $6
	$(call layout_script,$1,flow/power_estimate.tcl,estimate.log,STAGE=$2 RESULTS=$(abspath $3) \
	  SDC_FILE=$(abspath constraints/1125/$1.func.sdc) ACTIVITY=$(abspath $4) GATE_SHARE=$(abspath $5) \
	  MACRO_MW=$(call power_macro_mw,$1) PARASITICS=$(PARASITICS) POWER_CORNER=$(POWER_CORNER),$6)
	@grep -E '^(ANNOTATED|CLOCK_GATES|TOTAL_MW)' $6/power_estimate.txt
endef

.PHONY: 1125-gate-share 1125-power-estimate 1125-power-calibration
1125-power-estimate: $(filter $(G1125_GATE_SHARE)/%,$(GATE_SHARE))
	$(call power_estimate,$(POWER_LEVEL),$(STAGE),$(POWER_RESULTS),$(ACTIVITY),$(GATE_SHARE),$(ESTIMATE_OUT))

# CLOCK GATE OPEN SHARES
# The workload's bench run on the grade's RTL, with a counter bound into
# every clock gate (scripts/gate_share.sv), inside the window in which
# sign-off counts activity ([power] from_ns and to_ns of the lane's
# configuration, the whole run where it has none). Plusargs and period are
# the top's power run's. The lane's
# file takes u_lane0's shares, because sign-off's lane run puts the netlist
# there; the four lanes differ by under 0.01.
GATE_SHARE_DESIGN   = designs/$(TOP)-1125.json
GATE_SHARE_PLUSARGS = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
  print(next(run for run in bench["plusargs"] if "+test=echo_workload " in run + " "))' $(GATE_SHARE_DESIGN))
GATE_SHARE_PERIOD   = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(GATE_SHARE_DESIGN))

# Every RTL file of the tree, since the grade's patches may add modules that
# the released file list does not name
GATE_SHARE_SOURCES = $(patsubst $(G1125_TREE)/%,%,$(sort $(wildcard $(G1125_TREE)/rtl/*/*.sv))) \
  tb/fakeregfile_32x46.v tb/chautauqua_tb.sv

GATE_SHARE_CONFIG = signoff/lane-1125.toml
GATE_SHARE_WINDOW = $(shell python3 -c 'import sys, tomllib; power = tomllib.load(open(sys.argv[1], "rb")).get("power", {}); \
  print(" ".join(f"+share_{key}={power[key]}" for key in ("from_ns", "to_ns") if key in power))' $(GATE_SHARE_CONFIG))

$(G1125_GATE_SHARE)/run.log: $(G1125_TREE)/applied scripts/gate_share.sv $(GATE_SHARE_DESIGN) $(GATE_SHARE_CONFIG)
	rm -rf $(G1125_GATE_SHARE) && mkdir -p $(G1125_GATE_SHARE)
	cd $(G1125_TREE) && $(call verilate,chautauqua_tb,$(abspath $(G1125_GATE_SHARE))/obj,$(GATE_SHARE_SOURCES) \
	  $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CURDIR)/scripts/gate_share.sv) \
	  > $(abspath $(G1125_GATE_SHARE))/build.log 2>&1 || { tail -20 $(abspath $(G1125_GATE_SHARE))/build.log; exit 1; }
	$(G1125_GATE_SHARE)/obj/bench $(bench_run_options) $(GATE_SHARE_PLUSARGS) +period_ns=$(GATE_SHARE_PERIOD) \
	  $(GATE_SHARE_WINDOW) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(addprefix $(G1125_GATE_SHARE)/,$(addsuffix .txt,$(LEVELS))) &: $(G1125_GATE_SHARE)/run.log scripts/gate_share.py
	python3 scripts/gate_share.py $< --lane u_lane0 --out $(G1125_GATE_SHARE)

1125-gate-share: $(G1125_GATE_SHARE)/lane.txt

# CALIBRATION
# The estimate on a signed-off build's partitions at global route and routed,
# against that build's sign-off figures. The databases, activity and tables
# are copied first, so that the build is only read.
CALIBRATION_BUILD ?= $(BUILD)
CALIBRATION       = $(G1125)/power_calibration
CALIBRATION_STAGES = 5_1_grt 6_final

# $(call power_calibration,LEVEL,STAGE)
define power_calibration
$(call power_estimate,$1,$2,$(CALIBRATION)/$1/results,$(CALIBRATION)/$1/signoff/activity.tcl,$(G1125_GATE_SHARE)/$1.txt,$(CALIBRATION)/$1/$2)
	python3 scripts/power_compare.py $(CALIBRATION)/$1/$2 $(CALIBRATION)/$1/signoff --label "$1 $2" \
	  > $(CALIBRATION)/$1/$2/compare.txt || { cat $(CALIBRATION)/$1/$2/compare.txt; exit 1; }
	@cat $(CALIBRATION)/$1/$2/compare.txt

endef

1125-power-calibration: $(G1125_GATE_SHARE)/lane.txt
	$(foreach level,$(PARTITIONS),mkdir -p $(CALIBRATION)/$(level)/results $(CALIBRATION)/$(level)/signoff && \
	  cp $(addprefix $(CALIBRATION_BUILD)/1125/$(level)/orfs/results/asap7/$(level)/base/,5_1_grt.odb 6_final.odb 6_final.spef) \
	    $(CALIBRATION)/$(level)/results/ && \
	  cp $(CALIBRATION_BUILD)/signoff/$(level)-1125/activity/activity.tcl $(CALIBRATION_BUILD)/signoff/$(level)-1125/report.json \
	    $(CALIBRATION_BUILD)/signoff/$(level)-1125/power/instances.tsv $(CALIBRATION)/$(level)/signoff/ &&) true
	$(foreach level,$(PARTITIONS),$(foreach stage,$(CALIBRATION_STAGES),$(call power_calibration,$(level),$(stage))))

# TRAFFIC WINDOW
# The span of the workload in which every lane's ADC valid is high, read from
# the top's bench run at the power run's plusargs and period, with the four
# valids' AND printed at each change (scripts/traffic_span.sv). The window
# set as [power] from_ns and to_ns in each grade configuration is checked
# against it, and each level's sign-off run is checked for a valid duty of at
# least 0.99 inside it, on the ports that carry the valids at that level.
G1125_TRAFFIC = $(G1125)/traffic_window
TRAFFIC_CONFIGS = lane-1125 crosstalk-1125 $(TOP)-1125
TRAFFIC_SIGNOFF ?= $(BUILD)/signoff
TRAFFIC_MIN_DUTY = 0.99

$(G1125_TRAFFIC)/run.log: $(G1125_TREE)/applied scripts/traffic_span.sv $(GATE_SHARE_DESIGN)
	rm -rf $(G1125_TRAFFIC) && mkdir -p $(G1125_TRAFFIC)
	cd $(G1125_TREE) && $(call verilate,chautauqua_tb,$(abspath $(G1125_TRAFFIC))/obj,$(GATE_SHARE_SOURCES) \
	  $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CURDIR)/scripts/traffic_span.sv) \
	  > $(abspath $(G1125_TRAFFIC))/build.log 2>&1 || { tail -20 $(abspath $(G1125_TRAFFIC))/build.log; exit 1; }
	$(G1125_TRAFFIC)/obj/bench $(bench_run_options) $(GATE_SHARE_PLUSARGS) +period_ns=$(GATE_SHARE_PERIOD) \
	  > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

.PHONY: 1125-traffic-span 1125-traffic-window 1125-traffic-window-test
1125-traffic-span: $(G1125_TRAFFIC)/run.log
	python3 scripts/traffic_window.py span $< --period $(GATE_SHARE_PERIOD) \
	  $(foreach config,$(TRAFFIC_CONFIGS),--config signoff/$(config).toml)

# The valid duty inside the window, from each level's sign-off activity
1125-traffic-window:
	python3 scripts/traffic_window.py duty --min $(TRAFFIC_MIN_DUTY) \
	  $(foreach config,$(TRAFFIC_CONFIGS),--run $(TRAFFIC_SIGNOFF)/$(config))

# The window check on a small written run of each level (the power
# breakdown's test case) passes, and fails on a copy whose lane run counts
# from zero, as the whole workload run does, and on a configuration whose
# window is not the bench run's span.
G1125_TRAFFIC_TEST = $(G1125)/traffic-window-test
1125-traffic-window-test:
	rm -rf $(G1125_TRAFFIC_TEST)
	python3 scripts/power_breakdown_case.py $(G1125_TRAFFIC_TEST)/good
	python3 scripts/traffic_window.py duty --min $(TRAFFIC_MIN_DUTY) \
	  $(foreach config,$(TRAFFIC_CONFIGS),--run $(G1125_TRAFFIC_TEST)/good/$(config))
	cp -r $(G1125_TRAFFIC_TEST)/good $(G1125_TRAFFIC_TEST)/from-zero
	sed -i 's/+so_from_ns=[0-9.]* +so_to_ns=[0-9.]*//' $(G1125_TRAFFIC_TEST)/from-zero/lane-1125/activity/run.log.cmd
	sed -i 's/(adc_valid)" {640.5 0.999573}/(adc_valid)" {198901 0.310505}/' \
	  $(G1125_TRAFFIC_TEST)/from-zero/lane-1125/activity/activity.tcl
	@if python3 scripts/traffic_window.py duty --min $(TRAFFIC_MIN_DUTY) \
	  $(foreach config,$(TRAFFIC_CONFIGS),--run $(G1125_TRAFFIC_TEST)/from-zero/$(config)) \
	  > $(G1125_TRAFFIC_TEST)/from-zero.log; then echo "FAIL the window check passes a run from zero"; exit 1; fi
	@grep -E '^FAIL traffic window: .*adc_valid is 0.310505 in the window 0.0 ns to the end' \
	  $(G1125_TRAFFIC_TEST)/from-zero.log || { cat $(G1125_TRAFFIC_TEST)/from-zero.log; exit 1; }
	printf 'TRAFFIC_SPAN 0.0000 0\nTRAFFIC_SPAN 3930.7320 1\nTRAFFIC_SPAN 7052.9400 0\n' > $(G1125_TRAFFIC_TEST)/span.log
	python3 scripts/traffic_window.py span $(G1125_TRAFFIC_TEST)/span.log --period 0.88889 \
	  $(foreach config,$(TRAFFIC_CONFIGS),--config signoff/$(config).toml)
	sed 's/^from_ns = .*/from_ns = 0.0/' signoff/lane-1125.toml > $(G1125_TRAFFIC_TEST)/from-zero.toml
	@if python3 scripts/traffic_window.py span $(G1125_TRAFFIC_TEST)/span.log --period 0.88889 \
	  --config $(G1125_TRAFFIC_TEST)/from-zero.toml > $(G1125_TRAFFIC_TEST)/span-bad.log; then \
	  echo "FAIL the span check passes a window from zero"; exit 1; fi
	@grep -E '^FAIL traffic window: .* sets the window 0.0 to 7052.94 ns' $(G1125_TRAFFIC_TEST)/span-bad.log \
	  || { cat $(G1125_TRAFFIC_TEST)/span-bad.log; exit 1; }
	@echo "PASS the window check passes the written run and fails a window from zero"

# POWER OVER THE WHOLE RUN
# The whole-run configurations' --only power runs, each in its folder under
# build/power-whole, and the logic power summed from them as the top counts
# it: the top counts a partition by its own run only when that run is a
# whole sign-off that passed, which an --only run is not.
POWER_WHOLE = $(BUILD)/power-whole

.PHONY: 1125-power-whole
1125-power-whole:
	$(foreach level,lane crosstalk $(TOP),signoff run signoff/$(level)-1125-whole.toml --only power \
	  --out $(POWER_WHOLE)/$(level)-1125-whole &&) true
	python3 scripts/power_sum.py --lane $(POWER_WHOLE)/lane-1125-whole --crosstalk $(POWER_WHOLE)/crosstalk-1125-whole \
	  --top $(POWER_WHOLE)/$(TOP)-1125-whole
