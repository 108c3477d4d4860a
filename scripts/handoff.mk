# HAND-OFF VIEWS
# One folder per revision with every level's GDS, LEF, Liberty at the slow,
# typical and fast corners, netlist, SPEF and SDC of both modes, and a list of
# what is there. The crosstalk partition's views serve both revisions.
HANDOFF = $(BUILD)/handoff
VIEW_SUFFIXES = .lef _slow.lib _typical.lib _fast.lib

# $(call handoff_partition,REVISION,LEVEL,BUILD FOLDER)
define handoff_partition
	mkdir -p $(HANDOFF)/$1/$2
	cp $3/$2/final.gds $(HANDOFF)/$1/$2/$2.gds
	cp $(addprefix $3/$2/views/$2,$(VIEW_SUFFIXES)) $(HANDOFF)/$1/$2/
	cp $3/$2/orfs/results/asap7/$2/base/6_final.v $(HANDOFF)/$1/$2/$2.v
	cp $3/$2/orfs/results/asap7/$2/base/6_final.spef $(HANDOFF)/$1/$2/$2.spef
	cp constraints/$2.func.sdc constraints/$2.shift.sdc $(HANDOFF)/$1/$2/
endef

# $(call handoff_top,REVISION,BUILD FOLDER)
define handoff_top
	mkdir -p $(HANDOFF)/$1/$(TOP)
	cp $2/$(TOP)/final.gds $(HANDOFF)/$1/$(TOP)/$(TOP).gds
	cp $(addprefix $2/$(TOP)/views/$(TOP),$(VIEW_SUFFIXES) .v .spef .func.sdc .shift.sdc) $(HANDOFF)/$1/$(TOP)/
endef

.PHONY: handoff handoff-base handoff-final
# The speed grade's views go into a folder of their own (grade/1125.mk).
handoff: handoff-base handoff-final handoff-1125

handoff-base: $(addprefix views-,$(PARTITIONS)) views-top
	rm -rf $(HANDOFF)/base
	$(call handoff_partition,base,lane,$(BUILD))
	$(call handoff_partition,base,crosstalk,$(BUILD))
	$(call handoff_top,base,$(BUILD))
	python3 scripts/manifest.py $(HANDOFF)/base

handoff-final: $(FINAL_TOP_VIEW_FILES) $(addprefix views-,$(PARTITIONS))
	rm -rf $(HANDOFF)/final
	$(call handoff_partition,final,lane,$(FINAL))
	$(call handoff_partition,final,crosstalk,$(BUILD))
	$(call handoff_top,final,$(FINAL))
	python3 scripts/manifest.py $(HANDOFF)/final
