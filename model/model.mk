# ----------------------------------------------------------------------------
# model.mk : model checks of the ordering rules
# ----------------------------------------------------------------------------

MODEL_BUILD   := build/model
MODEL_NAMES   := amf_messages amf_pipeline
MODEL_THREADS := 2

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# ------------------------------------------------ translate and compile
# Deadlock is an invariant of each model, because a clock or an initiator can
# always fire and the checker's own detection would never trigger.
$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ------------------------------------------------ check
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	./$< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	tail -n 3 $@
