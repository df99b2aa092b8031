# ----------------------------------------------------------------------------
# model.mk : model checks of the link protocol
# ----------------------------------------------------------------------------

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES   := bringup buffer

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# generate, compile, check
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and the log must also say so.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	/usr/bin/time -f "elapsed %e s" ./$< > $@.tmp 2>&1 || (tail -40 $@.tmp; false)
	grep -q "No error found" $@.tmp
	grep "states,\|elapsed" $@.tmp
	mv $@.tmp $@
