# SIGN-OFF OF EVERY LEVEL
# The partitions run first, then the top against their views and runs. A whole
# run needs about 15 GB, so the runs go one at a time.
.PHONY: signoff $(addprefix signoff-,$(LEVELS))

signoff: checks flat-timing views-top $(addprefix views-,$(PARTITIONS))
	$(MAKE) signoff-lane
	$(MAKE) signoff-crosstalk
	$(MAKE) signoff-$(TOP)

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/synth.v
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

signoff-$(TOP): $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)
