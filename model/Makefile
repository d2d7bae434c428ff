# Murphi models of the slice protocol and pipeline

BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --colour off --deadlock-detection stuttering
TRACE_FLAGS := --threads 1 --colour off --deadlock-detection stuttering
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

MODELS := protocol slice_pipeline

.PHONY: all $(MODELS) counterexamples clean
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p "$$(readlink -f ../build)/model"

$(BUILD)/%.c: %.m Makefile | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier says so; a crash or the time limit fails.
$(MODELS): %: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	@grep -E "states, .* rules fired" $(BUILD)/$@.log | sed 's/^[[:space:]]*/$@: /'

# Each counterexample switches one rule off and must fail with the message given.
# One thread keeps the search breadth first, so the trace is the shortest.
define counterexample
counterexamples: counterexample-$(1)
.PHONY: counterexample-$(1)
counterexample-$(1): | $(BUILD)
	sed -e '$(3)' $(2).m > $(BUILD)/$(1).m
	! cmp -s $(2).m $(BUILD)/$(1).m
	$(RUMUR) $(TRACE_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1).verifier $(BUILD)/$(1).c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$(1).verifier > $(BUILD)/$(1).log 2>&1
	grep -q "$(4)" $(BUILD)/$(1).log
	@echo "$(1): fails as expected: $(4)"
	@grep -E "^(Startstate|Rule) .* fired" $(BUILD)/$(1).log | sed 's/ fired\.$$$$//' | uniq -c | sed 's/^/    /'
endef

$(eval $(call counterexample,shared-dram-queue,protocol,s/WRITEBACK_RULE: true/WRITEBACK_RULE: false/,deadlock))
$(eval $(call counterexample,reset-keeps-dram-queue,protocol,s/RESET_CLEARS_DRAM: true/RESET_CLEARS_DRAM: false/,fill response with no request outstanding))
$(eval $(call counterexample,no-fill-hold,protocol,s/TOP_HOLDS_FILLS: true/TOP_HOLDS_FILLS: false/,fill missed an earlier write-back))
$(eval $(call counterexample,victim-passes-sweep-record,protocol,s/WRITEBACKS_IN_ORDER: true/WRITEBACKS_IN_ORDER: false/;s/TOP_WRITEBACKS: 1;/TOP_WRITEBACKS: 2;/,write-backs of one line reached DRAM out of order))
$(eval $(call counterexample,no-replay-on-owned-way,slice_pipeline,s/REPLAY_OWNED_WAY: true/REPLAY_OWNED_WAY: false/,request acts on a way that holds another line))
$(eval $(call counterexample,no-replay-on-installing-entry,slice_pipeline,s/REPLAY_INSTALLING_ENTRY: true/REPLAY_INSTALLING_ENTRY: false/,idle slice holds every increment once))
$(eval $(call counterexample,sweep-hit-without-ownership,slice_pipeline,s/SWEEP_HIT_OWNS_WAY: true/SWEEP_HIT_OWNS_WAY: false/,data SRAM slot used twice))
$(eval $(call counterexample,dirty-in-tag-word,slice_pipeline,s/DIRTY_IN_FLOPS: true/DIRTY_IN_FLOPS: false/,idle clean line equals DRAM))
$(eval $(call counterexample,issue-during-tag-read,slice_pipeline,s/TAG_READ_BLOCKS_ISSUE: true/TAG_READ_BLOCKS_ISSUE: false/,request uses a way that a sequence owns))
$(eval $(call counterexample,partial-add-in-write-slot,slice_pipeline,s/PARTIAL_ADD_SLOT: 1/PARTIAL_ADD_SLOT: 2/,partial count overflow))
$(eval $(call counterexample,sweep-fill-without-gap,slice_pipeline,s/SWEEP_FILL_GAP: 1/SWEEP_FILL_GAP: 0/,idle slice holds every increment once))

clean:
	rm -rf $(BUILD)
