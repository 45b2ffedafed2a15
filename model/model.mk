# ============================================================
# model.mk  build and run the Murphi protocol models
# ============================================================

MODEL_DIR      := model
MODEL_OUT      := build/model
MODEL_THREADS  ?= 4
MODEL_NAMES    := mce_messages mce_bank_pipeline

RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -O2 -mcx16

.PHONY: model

model: $(foreach name,$(MODEL_NAMES),$(MODEL_OUT)/$(name).log)

$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that finds an error exits non-zero, so make stops with the trace in the log.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	/usr/bin/time -f "elapsed %e s" ./$< > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -n 12 $@
