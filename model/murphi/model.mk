# ----------------------------------------------------------------------------
# model.mk   Murphi coherence models, build and run
# ----------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_RUNS    := dtlb_messages dtlb_pipeline dtlb_pipeline_late dtlb_pipeline_two

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))

$(MODEL_BUILD):
	mkdir -p $@

# late-change run of the pipeline model, without the progress check
$(MODEL_BUILD)/dtlb_pipeline_late.m: $(MODEL_DIR)/dtlb_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^\(  LATE_CHANGE *: \)false;/\1true;/' \
	    -e 's/^\(  CHECK_PROGRESS *: \)true;/\1false;/' $< > $@
	grep -q '^  LATE_CHANGE *: true;' $@
	grep -q '^  CHECK_PROGRESS *: false;' $@

# two-pipe run of the pipeline model, without the progress check
$(MODEL_BUILD)/dtlb_pipeline_two.m: $(MODEL_DIR)/dtlb_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^\(  PIPES *: \)1;/\12;/' \
	    -e 's/^\(  CHECK_PROGRESS *: \)true;/\1false;/' $< > $@
	grep -q '^  PIPES *: 2;' $@
	grep -q '^  CHECK_PROGRESS *: false;' $@

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, or is stopped by the timeout, fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	/usr/bin/time -f 'time %e s, memory %M KB' \
	  timeout $(MODEL_TIMEOUT) ./$< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	grep -A2 'State Space Explored' $@ | tail -1
	tail -1 $@
