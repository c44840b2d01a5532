# ============================================================================
# model/model.mk
# Murphi model checks of the match protocol
# ============================================================================

MODEL_NAMES   := tme_messages tme_pipeline
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_SET     := 1073741824

.PHONY: model model-tools

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-tools:
	apt-get install -y rumur

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --set-capacity $(MODEL_SET) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error, runs out of time or cannot start leaves no log.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -n 60 $@.run; echo "model $* failed or timed out"; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	tail -n 3 $@
