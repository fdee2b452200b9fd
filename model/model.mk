# PROTOCOL MODELS
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 900
MODEL_RUNS := ctc_messages ctc_messages_clear ctc_messages_clear_word \
	ctc_pipeline ctc_pipeline_word ctc_pipeline_clear ctc_pipeline_clear_tables \
	ctc_pipeline_clear_word

# Every run but the two sources' own is the source with some constants
# changed. Each named constant must exist, or the copy fails.
MODEL_SIZE_ctc_messages_clear := FAST_CLEAR_REVISION=true LINE_COUNT=2 WAY_COUNT=1
MODEL_SIZE_ctc_messages_clear_word := FAST_CLEAR_REVISION=true NIBBLE_COUNT=2 LINE_COUNT=1 \
	WAY_COUNT=1
MODEL_SIZE_ctc_pipeline_word := NIBBLE_COUNT=2 REQUEST_LIMIT=2 FLUSH_OFFERED=false \
	FREE_TIMING=false PROGRESS_CHECKED=false
MODEL_SIZE_ctc_pipeline_clear := FAST_CLEAR_REVISION=true REQUEST_LIMIT=2
MODEL_SIZE_ctc_pipeline_clear_tables := FAST_CLEAR_REVISION=true FREE_TIMING=false
MODEL_SIZE_ctc_pipeline_clear_word := FAST_CLEAR_REVISION=true NIBBLE_COUNT=2 PENDING_DEPTH=3 \
	LINE_COUNT=2 FLUSH_OFFERED=false FREE_TIMING=false

MODEL_MESSAGES_SIZES := ctc_messages_clear ctc_messages_clear_word
MODEL_PIPELINE_SIZES := ctc_pipeline_word ctc_pipeline_clear ctc_pipeline_clear_tables \
	ctc_pipeline_clear_word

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

define MODEL_RESIZE
@mkdir -p $(@D)
cp $< $@.tmp
for setting in $(MODEL_SIZE_$*); do \
  name=$${setting%%=*}; \
  value=$${setting#*=}; \
  grep -q "^  $$name : " $@.tmp || { echo "$$name is not a constant of $<"; exit 1; }; \
  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $@.tmp; \
done
mv $@.tmp $@
endef

$(MODEL_MESSAGES_SIZES:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: model/ctc_messages.m model/model.mk
	$(MODEL_RESIZE)

$(MODEL_PIPELINE_SIZES:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: model/ctc_pipeline.m model/model.mk
	$(MODEL_RESIZE)

# The model checker is Debian's package rumur, installed on first use
$(MODEL_BUILD)/rumur.found:
	@mkdir -p $(@D)
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	command -v rumur > $@

$(MODEL_RUNS:%=$(MODEL_BUILD)/%.c): %.c: %.m $(MODEL_BUILD)/rumur.found
	rumur --threads $(MODEL_THREADS) --colour off --counterexample-trace full --output $@ $<

$(MODEL_RUNS:%=$(MODEL_BUILD)/%): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread
