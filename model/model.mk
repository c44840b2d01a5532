# ============================================================================
# model/model.mk
# Murphi model checks of the match protocol
# ============================================================================

MODEL_NAMES   := tme_messages tme_pipeline tme_pipeline_burst tme_pipeline_redirect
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

# ---------------------------------------------------------------- burst configuration
# The pipeline model with four slices of one slot and queues of three headers
# and two posts, which a burst of tail steps needs. One result credit keeps a
# single header in flight, so the run fits the time-out. The recipe checks that
# all ten constants were replaced, since a renamed one would pass unseen.
$(MODEL_BUILD)/tme_pipeline_burst.m: model/tme_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  SLICES          : 2;/  SLICES          : 4;/' \
	    -e 's/^  SLOTS_PER_SLICE : 2;/  SLOTS_PER_SLICE : 1;/' \
	    -e 's/^  RESULT_CREDITS  : 2;/  RESULT_CREDITS  : 1;/' \
	    -e 's/^  HEADER_PLACES   : 1;/  HEADER_PLACES   : 3;/' \
	    -e 's/^  POST_PLACES     : 1;/  POST_PLACES     : 2;/' \
	    -e 's/^  INGRESS_DEPTH   : 2;/  INGRESS_DEPTH   : 5;/' \
	    -e 's/^  BACK_TO_BACK    : false;/  BACK_TO_BACK    : true;/' \
	    -e 's/^  EXPECTED_DEPTH  : 3;/  EXPECTED_DEPTH  : 4;/' \
	    -e 's/^  POST_KINDS      : 4;/  POST_KINDS      : 2;/' \
	    -e 's/^  WAIT_CYCLES     : 110;/  WAIT_CYCLES     : 127;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 10

$(MODEL_BUILD)/tme_pipeline_burst.c: $(MODEL_BUILD)/tme_pipeline_burst.m
	rumur --threads $(MODEL_THREADS) --set-capacity $(MODEL_SET) --output $@ $<

# ---------------------------------------------------------------- scan redirect
# The pipeline model with a scan that reads one age a step and the redirect
# of the scan redirect ECO, with one result credit and posts B and C. The
# recipe counts the lines that the script removes and adds, so that a line
# of the released model that no longer matches is seen.
$(MODEL_BUILD)/tme_pipeline_redirect.m: model/tme_pipeline.m model/scan_redirect.sed
	mkdir -p $(MODEL_BUILD)
	sed -f model/scan_redirect.sed $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 38
	test $$(diff $< $@ | grep -c '^>') -eq 92

$(MODEL_BUILD)/tme_pipeline_redirect.c: $(MODEL_BUILD)/tme_pipeline_redirect.m
	rumur --threads $(MODEL_THREADS) --set-capacity $(MODEL_SET) --output $@ $<
