MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_NAMES := pst_messages pst_bank_pipeline
MODEL_BROKEN := model_messages_early_ack model_messages_done_slice_ignored model_pipeline_no_sticky \
  model_pipeline_done_slice_ignored model_pipeline_restart_slice_ignored

.PHONY: model model-broken

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_NAMES)))

# the verifier exits nonzero on any error, and timeout gives 124 on a run past its limit
$(MODEL_DIR)/%.log: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep -A 3 "State Space Explored" $@

# each broken variant must fail
model-broken: $(addprefix $(MODEL_DIR)/broken/,$(addsuffix .log,$(MODEL_BROKEN)))

$(MODEL_DIR)/broken/%.log: tests/cases/%.patch model/pst_messages.m model/pst_bank_pipeline.m
	@mkdir -p $(MODEL_DIR)/broken/$*
	cp model/pst_messages.m model/pst_bank_pipeline.m $(MODEL_DIR)/broken/$*/
	patch -s -d $(MODEL_DIR)/broken/$* -p2 < $<
	name=$$(sed -n 's|^+++ b/model/\(.*\)\.m.*|\1|p' $<); \
	  cd $(MODEL_DIR)/broken/$* && \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$name.c $$name.m && \
	  cc $(MODEL_CFLAGS) -o $$name $$name.c -lpthread && \
	  { timeout $(MODEL_TIMEOUT) ./$$name > $(CURDIR)/$@.part 2>&1; status=$$?; } ; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(CURDIR)/$@.part; then \
	    echo "$*: the broken model was not caught (exit $$status)"; exit 1; fi
	mv $@.part $@
	grep -E "failed|deadlock|states, " $@
