# Murphi models of the coherence protocol, run outside CI.

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CC := cc -O2 -mcx16

# Each decision switched off must make its model fail.
MESSAGES_DECISIONS := EVICT_FIRST SNOOP_BEFORE_EVICT DROP_DECODES KILL_HELD_FILL HOLD_FILL
PIPELINE_DECISIONS := KILL_HELD_FILL GATE_WRITE FLUSH_HELD_FILL PAGE_KILL FORWARD,WRITE_STALL

.PHONY: model model-tools
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@set -e; \
	check() { \
	  name=$$1; source=$$2; expect=$$3; \
	  rumur -q $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $$source; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  if timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then result=pass; \
	  elif grep -q "error(s) found" $(MODEL_BUILD)/$$name.log; then result=fail; \
	  else echo "$$name: verifier did not finish"; exit 1; fi; \
	  if [ $$result = pass ] && ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: no verdict in the log"; exit 1; fi; \
	  echo "$$name: $$result ($$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$name.log))"; \
	  [ $$result = $$expect ]; \
	}; \
	variant() { \
	  model=$$1; decisions=$$2; name=$${model}_no_$$(echo $$decisions | tr ',' '_'); \
	  cp model/$$model.m $(MODEL_BUILD)/$$name.m; \
	  for decision in $$(echo $$decisions | tr ',' ' '); do \
	    sed -i "s/^\(  $$decision: *\)true;/\1false;/" $(MODEL_BUILD)/$$name.m; \
	    grep -q "^  $$decision: *false;" $(MODEL_BUILD)/$$name.m || { echo "$$name: no constant $$decision"; exit 1; }; \
	  done; \
	  check $$name $(MODEL_BUILD)/$$name.m fail; \
	}; \
	check uoc_messages model/uoc_messages.m pass; \
	check uoc_pipeline model/uoc_pipeline.m pass; \
	for d in $(MESSAGES_DECISIONS); do variant uoc_messages $$d; done; \
	for d in $(PIPELINE_DECISIONS); do variant uoc_pipeline $$d; done

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
