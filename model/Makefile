BUILD   := ../build/model
RUMUR   := rumur
THREADS := 4
CC      := gcc
CFLAGS  := -std=c11 -O2 -mcx16
LDLIBS  := -lpthread
LIMIT   := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --pack-state off

.PHONY: all messages pipeline model-norecheck clean
.DELETE_ON_ERROR:

all: messages pipeline

messages: $(BUILD)/fpr_messages.pass
pipeline: $(BUILD)/fpr_pipeline.pass

$(BUILD):
	mkdir -p $@

# MODELS
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A run that reports any error, hits the time limit or leaves a cover unhit
# fails, and its log stays for the trace.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || (tail -n 60 $(BUILD)/$*.log; exit 1)
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, " $(BUILD)/$*.log > $@
	cat $@

# EXPECTED FAILURES
# Without the decision-stage recheck, or without the correction of the
# recent-way bit by the decision one ahead, a lookup misses an earlier
# decision. This target passes only when rumur reports that for both copies.
$(BUILD)/fpr_pipeline_norecheck.m: fpr_pipeline.m | $(BUILD)
	sed 's/^  RECHECK: true; /  RECHECK: false;/' $< > $@
	grep -q "^  RECHECK: false;" $@

$(BUILD)/fpr_pipeline_no_way_recheck.m: fpr_pipeline.m | $(BUILD)
	sed 's/^  WAY_RECHECK: true; /  WAY_RECHECK: false;/' $< > $@
	grep -q "^  WAY_RECHECK: false;" $@

$(BUILD)/fpr_pipeline_norecheck.c: $(BUILD)/fpr_pipeline_norecheck.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/fpr_pipeline_no_way_recheck.c: $(BUILD)/fpr_pipeline_no_way_recheck.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

model-norecheck: $(BUILD)/fpr_pipeline_norecheck.verifier $(BUILD)/fpr_pipeline_no_way_recheck.verifier
	! timeout $(LIMIT) $(BUILD)/fpr_pipeline_norecheck.verifier > $(BUILD)/fpr_pipeline_norecheck.log 2>&1
	grep -q "decision misses an earlier decision" $(BUILD)/fpr_pipeline_norecheck.log
	@echo "fpr_pipeline without the recheck fails as expected"
	! timeout $(LIMIT) $(BUILD)/fpr_pipeline_no_way_recheck.verifier > $(BUILD)/fpr_pipeline_no_way_recheck.log 2>&1
	grep -q "decision misses an earlier decision" $(BUILD)/fpr_pipeline_no_way_recheck.log
	@echo "fpr_pipeline without the recent-way correction fails as expected"

clean:
	rm -rf $(BUILD)
