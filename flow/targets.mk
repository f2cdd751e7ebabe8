TARGETS_DIR = $(BUILD)/targets
TARGETS_BENCH_TAG ?= rtl
TARGETS_BENCH_LOGS = $(BENCH_DIR)/$(TARGETS_BENCH_TAG)
TARGETS_OPTIONS ?=

.PHONY: targets targets-bench targets-bad

# The two runs that carry figures are made again so that the rates match the RTL. A failed run
# still leaves its log, and the script then fails on it.
targets-bench:
	-@$(MAKE) --no-print-directory bench-one TEST=workload BENCH_TAG=$(TARGETS_BENCH_TAG)
	-@$(MAKE) --no-print-directory bench-one TEST=line_rate BENCH_TAG=$(TARGETS_BENCH_TAG)

targets: targets-bench
	@mkdir -p $(TARGETS_DIR)
	@$(PYTHON) scripts/targets.py --build $(BUILD) --bench-logs $(TARGETS_BENCH_LOGS) $(TARGETS_OPTIONS) \
	  > $(TARGETS_DIR)/targets.txt 2>&1; status=$$?; cat $(TARGETS_DIR)/targets.txt; exit $$status

targets-bad: targets-bench
	$(PYTHON) scripts/targets.py --build $(BUILD) --bench-logs $(TARGETS_BENCH_LOGS) $(TARGETS_OPTIONS) \
	  --self-test $(TARGETS_DIR)/self_test
