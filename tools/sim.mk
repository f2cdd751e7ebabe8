# the same runs in the four-state simulator
POPPY_DIR = $(BENCH_DIR)/poppy-$(BENCH_TAG)
POPPY = poppy sim --threads 1 --build-threads 1 --cache $(POPPY_DIR)/cache --seed 1 --top rob_tb $(BENCH_SOURCES)

.PHONY: bench-poppy bench-poppy-one

bench-poppy:
	@mkdir -p $(POPPY_DIR); passed=0; failed=0; \
	for name in $(BENCH_RUNS); do \
	  if ( $(call bench_verdict,$$name,$(POPPY),$(POPPY_DIR)) ); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-poppy-one:
	@mkdir -p $(POPPY_DIR); \
	if ( $(call bench_verdict,$(TEST),$(POPPY),$(POPPY_DIR)) ); then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi
