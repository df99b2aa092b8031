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

.PHONY: model model-start-base
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier) \
            $(MODEL_BUILD)/bringup-base.c $(MODEL_BUILD)/bringup-base.verifier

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

# ----------------------------------------------------------------------------
# Base start-count rule, which must break the lock agreement
# ----------------------------------------------------------------------------

MODEL_BASE_EDIT  ?= s/^\(  START_COUNT_FIXED *:\) true;/\1 false;/
MODEL_BASE_ERROR := invariant "no die runs while the other has a lock error" failed

model-start-base: $(MODEL_BUILD)/bringup-base.log

$(MODEL_BUILD)/bringup-base.m: $(MODEL_DIR)/bringup.m
	mkdir -p $(MODEL_BUILD)
	sed '$(MODEL_BASE_EDIT)' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/bringup-base.c: $(MODEL_BUILD)/bringup-base.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

# A run without an error, or with another error, fails the target.
$(MODEL_BUILD)/bringup-base.log: $(MODEL_BUILD)/bringup-base.verifier
	! /usr/bin/time -f "elapsed %e s" ./$< > $@.tmp 2>&1
	! grep -q "No error found" $@.tmp
	grep -q '$(MODEL_BASE_ERROR)' $@.tmp || (tail -40 $@.tmp; false)
	grep '$(MODEL_BASE_ERROR)\|states,\|elapsed' $@.tmp
	mv $@.tmp $@
