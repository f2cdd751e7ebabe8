MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := ordering pipeline
MODEL_SECONDS := 300

# the pipeline model steps a clock that never stops, so only its liveness check finds a hang
ordering_DEADLOCK := stuck
pipeline_DEADLOCK := off

.PHONY: model model-test rumur

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "$$name: stopped after $(MODEL_SECONDS) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: failed (exit $$code), see $$log"; status=1; \
	  else \
	    echo "$$name: $$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $$log)"; \
	  fi; \
	done; \
	exit $$status

rumur:
	@command -v rumur > /dev/null || \
	  { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; }

$(MODEL_BUILD)/%.c: model/%.m | rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --colour off --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

model-test:
	@$(PYTHON) -c 'import pytest' 2> /dev/null || $(PYTHON) -m pip install -q pytest
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_rob_model.py
