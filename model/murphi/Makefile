BUILD      := $(abspath ../../build/model)
THREADS    := 4
TIME_LIMIT := 300
MODELS     := handshake handshake_wait copy_pipeline

.PHONY: all $(MODELS)
.PRECIOUS: $(BUILD)/%.c
all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that errors, overruns the limit or cannot start fails the target.
$(MODELS): %: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -n 40 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -A2 "State Space Explored" $(BUILD)/$@.log
