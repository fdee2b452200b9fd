# PROTOCOL MODELS
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 900
MODEL_RUNS := ctc_messages ctc_pipeline ctc_pipeline_word

# The pipeline model also runs at a second size, with two data lines to a
# metadata word, made by changing five constants of its source.
MODEL_WORD_SIZE := \
	-e 's/^  NIBBLE_COUNT : 1;/  NIBBLE_COUNT : 2;/' \
	-e 's/^  REQUEST_LIMIT : 3;/  REQUEST_LIMIT : 2;/' \
	-e 's/^  FLUSH_OFFERED : true;/  FLUSH_OFFERED : false;/' \
	-e 's/^  FREE_TIMING : true;/  FREE_TIMING : false;/' \
	-e 's/^  PROGRESS_CHECKED : true;/  PROGRESS_CHECKED : false;/'

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%)
	@for run in $(MODEL_RUNS); do \
	  echo "model $$run"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -A 3 'error trace for the error' $(MODEL_BUILD)/$$run.log; \
	  grep 'not hit' $(MODEL_BUILD)/$$run.log; \
	  tail -n 3 $(MODEL_BUILD)/$$run.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "model $$run FAILED (exit $$status), see $(MODEL_BUILD)/$$run.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/ctc_messages.m $(MODEL_BUILD)/ctc_pipeline.m: $(MODEL_BUILD)/%.m: model/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/ctc_pipeline_word.m: model/ctc_pipeline.m
	@mkdir -p $(@D)
	sed $(MODEL_WORD_SIZE) $< > $@.tmp
	test $$(grep -c -e '^  NIBBLE_COUNT : 2;' -e '^  REQUEST_LIMIT : 2;' \
	  -e '^  FLUSH_OFFERED : false;' -e '^  FREE_TIMING : false;' \
	  -e '^  PROGRESS_CHECKED : false;' $@.tmp) -eq 5
	mv $@.tmp $@

# The model checker is Debian's package rumur, installed on first use
$(MODEL_BUILD)/rumur.found:
	@mkdir -p $(@D)
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	command -v rumur > $@

$(MODEL_RUNS:%=$(MODEL_BUILD)/%.c): %.c: %.m $(MODEL_BUILD)/rumur.found
	rumur --threads $(MODEL_THREADS) --colour off --counterexample-trace full --output $@ $<

$(MODEL_RUNS:%=$(MODEL_BUILD)/%): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread
