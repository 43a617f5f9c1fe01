BUILD      := $(abspath ../../build/model)
THREADS    := 4
TIME_LIMIT := 300
MODELS     := handshake handshake_wait copy_pipeline copy_pipeline_dual copy_pipeline_dual_wire

.PHONY: all $(MODELS)
.PRECIOUS: $(BUILD)/%.c
all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

# The dual model once more with a wire stage ahead of C3b.
$(BUILD)/copy_pipeline_dual_wire.m: copy_pipeline_dual.m | $(BUILD)
	sed 's/^\(  LATENCY *: *\)11;/\112;/' $< > $@.tmp
	grep -q '^  LATENCY *: *12;' $@.tmp
	mv $@.tmp $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that errors, overruns the limit or cannot start fails the target.
$(MODELS): %: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -n 40 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -A2 "State Space Explored" $(BUILD)/$@.log
