# Murphi models of the ordering and replay rules, run with rumur (Debian package rumur).
# make model runs both models on the specified protocol. make model-bugs runs every bug
# switch of the models and fails unless each one is caught.

MURPHI_DIR := model/murphi
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC_FLAGS := -std=c11 -O2 -mcx16

MESSAGE_BUGS := BUG_FORWARD_BIT BUG_CLOSE_AT_ACCEPT BUG_OUTSTANDING_AT_ACCEPT BUG_LOSE_WRITE_ACCEPTANCE
PIPELINE_BUGS := BUG_FORWARD_BIT BUG_CLOSE_AT_ACCEPT BUG_OUTSTANDING_AT_ACCEPT BUG_NO_HIT_BYPASS \
  BUG_VALID_IN_RESET BUG_EARLY_REISSUE BUG_ALLOCATE_PAST_DATA

MODEL_VERIFIERS := $(MODEL_DIR)/lpc_messages $(MODEL_DIR)/lpc_pipeline
BUG_VERIFIERS := $(addprefix $(MODEL_DIR)/lpc_messages_,$(MESSAGE_BUGS)) \
  $(addprefix $(MODEL_DIR)/lpc_pipeline_,$(PIPELINE_BUGS))

.PHONY: model-murphi model-bugs
.SECONDARY: $(addsuffix .m,$(MODEL_VERIFIERS) $(BUG_VERIFIERS)) $(addsuffix .c,$(MODEL_VERIFIERS) $(BUG_VERIFIERS))

model: model-murphi

# SOURCES
# A bug variant is the model with one switch set, so the switch line must exist exactly once.
$(MODEL_DIR)/lpc_messages.m $(MODEL_DIR)/lpc_pipeline.m: $(MODEL_DIR)/%.m: $(MURPHI_DIR)/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/lpc_messages_%.m: $(MURPHI_DIR)/lpc_messages.m
	@mkdir -p $(MODEL_DIR)
	test "$$(grep -c '^  $* : false;' $<)" = 1
	sed 's/^  $* : false;/  $* : true;/' $< > $@

$(MODEL_DIR)/lpc_pipeline_%.m: $(MURPHI_DIR)/lpc_pipeline.m
	@mkdir -p $(MODEL_DIR)
	test "$$(grep -c '^  $* : false;' $<)" = 1
	sed 's/^  $* : false;/  $* : true;/' $< > $@

# VERIFIERS
# The message model checks deadlock as a liveness property. The pipeline model uses
# the checker's stuttering test on its cooperative clk_dfi cycles.
deadlock_test = $(if $(findstring lpc_messages,$(1)),off,stuttering)

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(call deadlock_test,$*) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CC_FLAGS) -o $@ $< -lpthread

# RUNS
# A run that times out or ends without the checker's verdict fails.
model-murphi: $(MODEL_VERIFIERS)
	@for verifier in $(MODEL_VERIFIERS); do \
	  start=$$SECONDS; \
	  timeout $(MODEL_TIMEOUT) $$verifier > $$verifier.log; \
	  status=$$?; \
	  echo "$$(basename $$verifier): $$((SECONDS - start)) s, $$(grep 'states,' $$verifier.log | tr -s ' \t' ' ')"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$verifier.log; then \
	    echo "$$(basename $$verifier) failed (exit $$status), see $$verifier.log"; exit 1; \
	  fi; \
	done

model-bugs: $(BUG_VERIFIERS)
	@missed=0; \
	for verifier in $(BUG_VERIFIERS); do \
	  start=$$SECONDS; \
	  timeout $(MODEL_TIMEOUT) $$verifier > $$verifier.log; \
	  status=$$?; \
	  verdict=$$(grep -A2 'error trace for the error' $$verifier.log | tail -n 1 | sed 's/^[ \t]*//'); \
	  echo "$$(basename $$verifier): $$((SECONDS - start)) s, $${verdict:-no error found}"; \
	  if [ $$status -eq 124 ] || ! grep -q 'error(s) found' $$verifier.log; then missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "$$missed bug variants were not caught"; exit 1; fi
