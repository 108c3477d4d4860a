# SIGN-OFF OF EVERY LEVEL OF BOTH REVISIONS
# The partitions run first, then the top against their views and runs. A whole
# run needs about 15 GB, so the runs go one at a time. The final revision's
# top is built on the base top's routed database and reads the base
# crosstalk partition's run, so it follows the base revision.
.PHONY: signoff signoff-base signoff-final $(addprefix signoff-,$(LEVELS)) signoff-lane-final \
  signoff-$(TOP)-final release

signoff:
	$(MAKE) signoff-base
	$(MAKE) signoff-final

signoff-base: checks flat-timing loop-timing views-top $(addprefix views-,$(PARTITIONS))
	$(MAKE) signoff-lane
	$(MAKE) signoff-crosstalk
	$(MAKE) signoff-$(TOP)
	$(MAKE) routed-figures

signoff-final:
	$(MAKE) final
	$(MAKE) final-checks
	$(MAKE) signoff-lane-final
	$(MAKE) signoff-$(TOP)-final
	$(MAKE) routed-figures-final

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/synth.v
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

signoff-$(TOP): $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)

signoff-lane-final: $(FINAL)/lane/final.def $(FINAL)/lane/final.gds $(FINAL)/lane/synth.v
	signoff run signoff/lane-final.toml $(SIGNOFF_FLAGS)

signoff-$(TOP)-final: $(FINAL)/$(TOP)/final.def $(FINAL)/$(TOP)/final.gds $(FINAL)/lane/views/lane.lef
	signoff run signoff/$(TOP)-final.toml $(SIGNOFF_FLAGS)

# ROUTED FIGURES THAT THE RUNS DON'T JUDGE
# The static drop of each rail, partition and top added, against the
# specification's 3%, and the SLVT share of every routed level
.PHONY: routed-figures routed-figures-final
routed-figures:
	python3 scripts/ir_sum.py --top $(BUILD)/signoff/$(TOP) $(addprefix $(BUILD)/signoff/,$(PARTITIONS))
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py $(level) $(BUILD)/$(level)/final.def --only slvt &&) true

routed-figures-final:
	python3 scripts/ir_sum.py --top $(BUILD)/signoff/$(TOP)-final $(BUILD)/signoff/lane-final $(BUILD)/signoff/crosstalk
	python3 scripts/check_floorplan.py lane $(FINAL)/lane/final.def --netlist $(FINAL)/lane/synth.v --only slvt
	python3 scripts/check_floorplan.py $(TOP) $(FINAL)/$(TOP)/final.def --lef $(FINAL)/lane/views/lane.lef \
	  --lef $(BUILD)/crosstalk/views/crosstalk.lef --only slvt

# RELEASE
# The release bars at every level of both revisions, each run in its own
# folder. Every level runs even when an earlier one fails, and the target
# fails if any did.
RELEASE_CONFIGS = lane crosstalk $(TOP) lane-final $(TOP)-final

release:
	@failed=""; \
	for config in $(RELEASE_CONFIGS); do \
	  signoff run signoff/$$config.toml --release --out $(BUILD)/release/$$config || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "release bars failed at:$$failed"; exit 1; fi
