# ALIGNMENT SEARCH BENCH
# A directed bench of the top's alignment search at the chip's ports, on the
# checkout's RTL and on the final revision's and the speed grade's trees
$(if $(and $(FINAL_TREE),$(G1125_TREE)),,$(error scripts/alignment.mk needs FINAL_TREE and G1125_TREE, so it is included after eco/final.mk and grade/1125.mk))

ALIGNMENT_OUT    = $(BUILD)/alignment
ALIGNMENT_BENCH  = tests/alignment/alignment_tb.sv
ALIGNMENT_SHARDS = 0 1 2 3

# The clock gate wrapper instantiates the kit's cell.
ALIGNMENT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The globs are left to the shell, so a tree made by this run is read whole.
alignment_sources = $(addprefix $1/rtl/,common/*.sv lane/*.sv crosstalk/*.sv top/*.sv) $1/tb/fakeregfile_32x46.v

# $(call alignment_check,LOG) fails on an error line or a missing pass line
define alignment_check
	@if grep -q '^ERROR' $1 || ! grep -q '^ALIGNMENT PASS$$' $1; then \
	  grep -v '^NOTE' $1 | tail -40; echo "FAIL $1"; exit 1; fi
	@grep '^RESULT' $1
endef

# $(call alignment_test,NAME,TREE,PLUSARGS)
define alignment_test
	@mkdir -p $(ALIGNMENT_OUT)
	tools/simulate.sh $(ALIGNMENT_OUT)/$1.log alignment_tb $(call alignment_sources,$2) $(ALIGNMENT_CELLS) \
	  $(ALIGNMENT_BENCH) $3 || { grep -v '^NOTE' $(ALIGNMENT_OUT)/$1.log | tail -40; exit 1; }
	$(call alignment_check,$(ALIGNMENT_OUT)/$1.log)
endef

# $(call alignment_sweep,NAME,TREE,PLUSARGS) runs one single-threaded shard
# of the sweep on each of four cores.
define alignment_sweep
	@mkdir -p $(ALIGNMENT_OUT)
	@pids=""; for shard in $(ALIGNMENT_SHARDS); do \
	  SIMULATION_THREADS=1 tools/simulate.sh $(ALIGNMENT_OUT)/$1-$$shard.log alignment_tb \
	    $(call alignment_sources,$2) $(ALIGNMENT_CELLS) $(ALIGNMENT_BENCH) +suite=sweep +shard=$$shard \
	    +shards=$(words $(ALIGNMENT_SHARDS)) $3 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^CASE.*FAIL' $(ALIGNMENT_OUT)/$1-*.log | head -40; exit $$status
	$(foreach shard,$(ALIGNMENT_SHARDS),$(call alignment_check,$(ALIGNMENT_OUT)/$1-$(shard).log)
	)
endef

.PHONY: alignment-test alignment-test-final alignment-test-1125
.PHONY: alignment-sweep alignment-sweep-final alignment-sweep-1125

alignment-test:
	$(call alignment_test,base,.)

alignment-test-final: $(FINAL_TREE)/applied
	$(call alignment_test,final,$(FINAL_TREE))

alignment-test-1125: $(G1125_TREE)/applied
	$(call alignment_test,1125,$(G1125_TREE),+period_ns=0.888889)

alignment-sweep:
	$(call alignment_sweep,sweep,.)

alignment-sweep-final: $(FINAL_TREE)/applied
	$(call alignment_sweep,sweep-final,$(FINAL_TREE))

alignment-sweep-1125: $(G1125_TREE)/applied
	$(call alignment_sweep,sweep-1125,$(G1125_TREE),+period_ns=0.888889)
