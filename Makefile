BUILD ?= build
PYTHON ?= python3
THREADS ?= 4

export TMPDIR ?= /tmp

.PHONY: all
all: bench

include tb/bench.mk
include flow/targets.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk
include flow/growth.mk
include flow/boundary.mk
include flow/handoff.mk
include flow/irmaps.mk
include flow/skew.mk
include tools/sim.mk
include tools/gatesim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/equiv.mk

# continuous integration: every step runs, and the tally closes the log
# The steps run in two lanes side by side, each step after the one it needs: the function checks
# and the top's early check in one, the slice's placement and the checks that read it in the other.
# The slice's early check, whose exception proofs take most of the run, gets the larger share of
# the jobs.
CI_DIR = $(BUILD)/ci
CI_JOBS ?= 8
CI_JOBS_FUNCTION ?= 5
CI_JOBS_LAYOUT ?= 10
CI_LANE_FUNCTION = model-test ci-function-top ci-function-slice ci-early-top
CI_LANE_LAYOUT = slice-place slice-check ci-equiv-slice ci-early-slice

.PHONY: ci ci-function-top ci-function-slice ci-equiv-slice ci-early-slice ci-early-top

define ci_lane
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step CI_JOBS=$(3) > $(CI_DIR)/$$step.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; tail -n 40 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "ci: $$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done > $(CI_DIR)/$(2).tally 2>&1
endef

ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.tally; \
	{ $(call ci_lane,$(CI_LANE_FUNCTION),function,$(CI_JOBS_FUNCTION)); } & \
	{ $(call ci_lane,$(CI_LANE_LAYOUT),layout,$(CI_JOBS_LAYOUT)); } & \
	wait; \
	cat $(CI_DIR)/function.tally $(CI_DIR)/layout.tally; \
	passed=$$(cat $(CI_DIR)/*.tally | grep -c '^ci: PASS '); \
	failed=$$(cat $(CI_DIR)/*.tally | grep -c '^ci: FAIL '); \
	steps=$$(echo $(CI_LANE_FUNCTION) $(CI_LANE_LAYOUT) | wc -w); \
	echo "$$passed passed, $$failed failed of $$steps steps"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$steps ]

ci-function-top:
	signoff run signoff/rob_top.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/top-function

ci-function-slice:
	signoff run signoff/rob_slice.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_DIR)/slice-function

ci-equiv-slice: slice-place
	$(MAKE) --no-print-directory equiv-slice NETLIST=$(BUILD)/rob_slice/2_place.v

ci-early-slice: slice-place
	signoff run signoff/rob_slice.toml -j $(CI_JOBS) --early $(BUILD)/rob_slice/2_place.def --out $(CI_DIR)/slice-early

ci-early-top: synth-top
	signoff run signoff/rob_top.toml -j $(CI_JOBS) --early $(BUILD)/synth/rob_top/synth.v --out $(CI_DIR)/top-early

# sign-off of every level from the routed databases; each step runs, and the tally closes the log
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_STEPS = slice-gds slice-check slice-views top-gds flat-timing slice-budgets slice-budgets-bad gatesim gatesim-bad signoff-slice signoff-top \
  targets targets-bad handoff handoff-bad clock-skew clock-skew-bad ir-maps ir-maps-bad layout-digest
# The sign-off runs take the release bars, under which nothing may stand open.
SIGNOFF_FLAGS ?= --release

.PHONY: signoff signoff-slice signoff-top

signoff:
	@mkdir -p $(SIGNOFF_DIR); passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -n 40 $(SIGNOFF_DIR)/$$step.log; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-slice: slice-gds top-floorplan
	signoff run signoff/rob_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rob_slice

signoff-top: top-gds
	signoff run signoff/rob_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rob_top
