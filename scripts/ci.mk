# CHECKS ON EVERY LANDING
CI_OUT      = $(BUILD)/ci
CI_FUNCTION = lock,design,bench,mutants,coverage

ci: $(addprefix ci-function-,$(LEVELS)) ci-function-final ci-function-1125 $(addprefix ci-early-,$(LEVELS)) ci-floorplan \
  ci-spares 1125-power-breakdown-test 1125-traffic-window-test alignment-test alignment-test-final alignment-test-1125

# function checks on the RTL
ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) --out $(CI_OUT)/$*.function

# the final revision's RTL and bench, on the patched copy of the tree; both
# levels run the same bench, so the top's is left to make signoff
ci-function-final: $(FINAL_TREE)/applied
	signoff run signoff/lane-final.toml --only lock,design,bench --out $(CI_OUT)/lane-final.function
	signoff run signoff/$(TOP)-final.toml --only lock,design --out $(CI_OUT)/$(TOP)-final.function

# the speed grade's lock and design checks, on its copy of the tree, and its
# bench, whose new cases the lane's and the crosstalk partition's runs hold
# between them
ci-function-1125: $(G1125_TREE)/applied
	$(foreach config,lane-1125 crosstalk-1125,\
	  signoff run signoff/$(config).toml --only lock,design,bench --out $(CI_OUT)/$(config).function &&) true
	signoff run signoff/$(TOP)-1125.toml --only lock,design --out $(CI_OUT)/$(TOP)-1125.function

# early timing checks, on the placed lane and the other levels' netlists
ci-early-lane: $(BUILD)/lane/placed.def
	signoff run signoff/lane.toml --early $< --out $(CI_OUT)/lane.early

ci-early-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml --early $< --out $(CI_OUT)/$*.early

# floorplan and scan targets of the placed lane
ci-floorplan: $(BUILD)/lane/placed.def
	python3 scripts/check_floorplan.py lane $<

# reach of the spare cells in the speed grade's placed lane
ci-spares: $(G1125_TREE)/applied
	$(G1125_MAKE) THREADS=4 def-lane
	python3 scripts/spare_reach.py lane $(G1125)/lane/placed.def
