BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := workload line_rate core_reset reg_reset exhaustion wrap spacing backpressure window swap bist registers
BENCH_PERIOD ?= 0.853
BENCH_TIMEOUT ?= 300

# design sources: the package first; BENCH_SWAP names a file that stands in for the RTL file of the same name
BENCH_RTL ?= rtl/rob_pkg.sv $(filter-out rtl/rob_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SWAP ?=
BENCH_TAG ?= $(if $(BENCH_SWAP),swap,rtl)
bench_design = $(foreach file,$(BENCH_RTL),$(if $(and $(BENCH_SWAP),$(filter $(notdir $(file)),$(notdir $(BENCH_SWAP)))),$(BENCH_SWAP),$(file)))
# the macro models read the fault package, so it goes first
BENCH_MACROS = tb/macros/macro_fault_pkg.sv $(filter-out tb/macros/macro_fault_pkg.sv,$(sort $(wildcard tb/macros/*.sv)))
BENCH_SOURCES = $(bench_design) $(BENCH_MACROS) tb/rob_tb_pkg.sv tb/rob_tb.sv
BENCH_BIN = $(BENCH_DIR)/$(BENCH_TAG)/Vrob_tb

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -j 2 --threads 1 --top-module rob_tb \
	  --Mdir $(dir $@) -o Vrob_tb $(BENCH_SOURCES) > $(dir $@)build.log 2>&1 \
	  || { tail -40 $(dir $@)build.log; exit 1; }

# one run: its log, then a verdict line with cycles, seconds and figures
# $(1) run name, $(2) simulator command that takes plusargs, $(3) log folder
define bench_verdict
run=$(1); log=$(3)/$$run.log; \
start=$$(date +%s.%N); \
timeout $(BENCH_TIMEOUT) $(2) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
cycles=$$(awk '/^FIGURE cycles/ {print $$3}' $$log); \
figures=$$(grep -E '^FIGURE (header|beat)_rate_pct' $$log | cut -d' ' -f2- | tr '\n' ' '); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error|ERROR at' $$log; then \
  verdict=PASS; else verdict=FAIL; fi; \
printf '%-4s %-13s %7s cycles %6s s %s\n' $$verdict $$run "$${cycles:-?}" $$seconds "$$figures"; \
[ $$verdict = PASS ]
endef

bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for name in $(BENCH_RUNS); do \
	  if ( $(call bench_verdict,$$name,$(BENCH_BIN),$(BENCH_DIR)/$(BENCH_TAG)) ); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BIN)
	@if ( $(call bench_verdict,$(TEST),$(BENCH_BIN),$(BENCH_DIR)/$(BENCH_TAG)) ); then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi
