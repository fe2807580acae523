# Reference model, queueing study and protocol models

RUMUR ?= rumur
CC ?= cc
PYTHON ?= python3
THREADS ?= 4
MODEL_TIMEOUT ?= 300

MURPHI_DIR := model/murphi
MODEL_BUILD := build/model
MURPHI_BUILD := $(MODEL_BUILD)/murphi
MODELS := window_messages window_pipeline

# Rules of the specification that each model checks, with the error that a
# model built without the rule must report
COUNTEREXAMPLES := \
	window_pipeline:TABLE_REQUEST_TAKEN_ONCE:table_completion_with_no_request \
	window_messages:TABLE_REQUEST_TAKEN_ONCE:table_completion_with_no_request \
	window_messages:REQUEST_LOW_ONE_CYCLE:no_deadlock \
	window_messages:BYPASS_WAITS_FOR_READ:candidate_out_of_beat_order

.PHONY: model model-counterexamples model-test queueing

model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .result,$(MODELS)))
	@cat $^

# Generate, compile and run one model
$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@mkdir -p $(@D)
	@echo "model: generating $@"
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MURPHI_BUILD)/%.result: $(MURPHI_BUILD)/%.verifier
	@echo "model: running $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	if timeout $(MODEL_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1; then \
	  end=$$(date +%s); \
	  echo "$*: PASS, $$(grep 'rules fired in' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*//'), $$((end - start)) s wall" > $@; \
	  cat $@; \
	else \
	  echo "$*: FAIL, see $(MURPHI_BUILD)/$*.log"; \
	  grep -A2 'error trace for' $(MURPHI_BUILD)/$*.log | tail -1; \
	  rm -f $@; exit 1; \
	fi

# Build each model without one of its rules and require the stated error
model-counterexamples:
	@mkdir -p $(MURPHI_BUILD)/without
	@failed=0; \
	for entry in $(COUNTEREXAMPLES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; rule=$${rest%%:*}; error=$$(echo $${rest#*:} | tr _ ' '); \
	  variant=$(MURPHI_BUILD)/without/$${name}_$${rule}; \
	  echo "model: $$name without $$rule, expecting \"$$error\""; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $(MURPHI_DIR)/$$name.m > $$variant.m; \
	  if ! grep -q "^  $$rule: false;" $$variant.m; then echo "  no constant $$rule in $$name"; failed=1; continue; fi; \
	  $(RUMUR) --quiet --threads 1 --output $$variant.c $$variant.m && \
	  $(CC) -O2 -mcx16 -o $$variant.verifier $$variant.c -lpthread || { failed=1; continue; }; \
	  if timeout $(MODEL_TIMEOUT) $$variant.verifier > $$variant.log 2>&1; then \
	    echo "  FAIL: no error found"; failed=1; \
	  elif grep -A2 'error trace for' $$variant.log | grep -q "$$error"; then \
	    echo "  found after $$(grep -c '^Rule' $$variant.log) steps, trace in $$variant.log"; \
	  else \
	    echo "  FAIL: other result"; grep -A2 'error trace for' $$variant.log | tail -1; failed=1; \
	  fi; \
	done; \
	exit $$failed

model-test:
	$(PYTHON) -m pytest -q tests/model

queueing:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/queueing.py --beats 1000000 --seed 1 --jobs $(THREADS) --out $(MODEL_BUILD)/queueing.json
