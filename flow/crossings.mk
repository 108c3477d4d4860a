# SKEW BETWEEN THE CLOCK PINS
# The paths between core_clk and cfg_clk, each way, at each corner in a
# session of its own, on every level's routed netlist and parasitics. The
# summary gives the skew between the two pins that those paths tolerate.
CROSSING_CORNERS = slow typical fast

# $(call crossing_rules,TOP FOLDER,SETTINGS)
define crossing_rules
$1/crossing_skew.txt: $1/final.def flow/crossing_slack.tcl scripts/crossing_skew.py
	$$(foreach corner,$$(CROSSING_CORNERS),$$(call layout_script,$$(TOP),flow/crossing_slack.tcl,crossing_slack_$$(corner).log,\
	  CROSSING_CORNER=$$(corner) CROSSING_OUTPUT=crossing_slack_$$(corner).txt $2,$1)$$(newline))
	python3 scripts/crossing_skew.py $$(addprefix $1/crossing_slack_,$$(addsuffix .txt,$$(CROSSING_CORNERS))) > $$@.new
	mv $$@.new $$@
	cat $$@
endef
define newline


endef

$(eval $(call crossing_rules,$(BUILD)/$(TOP),$(FLAT_TIMING_SETTINGS) RESULTS=$(abspath $(TOP_RESULTS))))
$(eval $(call crossing_rules,$(FINAL)/$(TOP),$(FINAL_FLAT_SETTINGS) RESULTS=$(abspath $(FINAL_TOP_RESULTS))))
$(eval $(call crossing_rules,$(G1125)/$(TOP),$(G1125_FLAT_SETTINGS)))

.PHONY: crossing-skew crossing-skew-final crossing-skew-1125
crossing-skew: $(BUILD)/$(TOP)/crossing_skew.txt
crossing-skew-final: $(FINAL)/$(TOP)/crossing_skew.txt
crossing-skew-1125: $(G1125)/$(TOP)/crossing_skew.txt
