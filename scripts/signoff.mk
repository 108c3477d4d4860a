# SIGN-OFF OF EVERY LEVEL
# The partitions run first, then the top against their views and runs. A whole
# run needs about 15 GB, so the runs go one at a time.
.PHONY: signoff $(addprefix signoff-,$(LEVELS))

signoff: checks flat-timing loop-timing views-top $(addprefix views-,$(PARTITIONS))
	$(MAKE) signoff-lane
	$(MAKE) signoff-crosstalk
	$(MAKE) signoff-$(TOP)
	$(MAKE) routed-figures

# ROUTED FIGURES THAT THE RUNS DON'T JUDGE
# The static drop of each rail, partition and top added, against the
# specification's 3%, and the SLVT share of every routed level
.PHONY: routed-figures
routed-figures:
	python3 scripts/ir_sum.py --top $(BUILD)/signoff/$(TOP) $(addprefix $(BUILD)/signoff/,$(PARTITIONS))
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py $(level) $(BUILD)/$(level)/final.def --only slvt &&) true

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/synth.v
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

signoff-$(TOP): $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)
