# skew allowed between the clk and reg_clk pins, from the flat timing of the routed block
SKEW_DIR = $(TOP_BUILD)/skew
SKEW_CORNERS = slow fast typical

.PHONY: clock-skew clock-skew-bad

clock-skew: $(SKEW_DIR)/clock_skew.txt

$(SKEW_DIR)/clock_skew.txt: scripts/clock_skew.py $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(corner).tsv)
	$(PYTHON) scripts/clock_skew.py --corners $(SKEW_CORNERS) \
	  --slacks $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(corner).tsv) --out $@

$(SKEW_DIR)/%.tsv: scripts/clock_skew.tcl scripts/flat_timing.tcl $(TOP_BUILD)/final_flat.v $(TOP_BUILD)/final.spef \
  $(SLICE_VIEWS)/rob_slice.v $(SLICE_VIEWS)/rob_slice_%.spef $(TOP_SDC)
	@mkdir -p $(SKEW_DIR)/$*
	PLATFORM_DIR=$(TOP_PLATFORM) FLAT_CORNER=$* FLAT_STAGE=routed \
	  TOP_NETLIST=$(TOP_BUILD)/final_flat.v TOP_SPEF=$(TOP_BUILD)/final.spef TOP_SDC=$(TOP_SDC) \
	  SLICE_NETLIST=$(SLICE_VIEWS)/rob_slice.v SLICE_SPEF=$(SLICE_VIEWS)/rob_slice_$*.spef \
	  FLAT_REPORTS=$(SKEW_DIR)/$* FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) SIGNOFF_MODE=func SKEW_SLACKS=$@.part \
	  $(call top_timer,scripts/clock_skew.tcl,$(SKEW_DIR)/$*.log)
	mv $@.part $@

# a slack file without its hold row from reg_clk to clk must stop the figure
clock-skew-bad: $(SKEW_DIR)/clock_skew.txt
	@mkdir -p $(SKEW_DIR)/bad
	grep -v -P '^slow\treg_clk\tclk\thold\t' $(SKEW_DIR)/slow.tsv > $(SKEW_DIR)/bad/slow.tsv
	@if $(PYTHON) scripts/clock_skew.py --corners $(SKEW_CORNERS) --slacks $(SKEW_DIR)/bad/slow.tsv \
	    $(foreach corner,fast typical,$(SKEW_DIR)/$(corner).tsv) --out $(SKEW_DIR)/bad/clock_skew.txt \
	    > $(SKEW_DIR)/bad/log 2>&1; then \
	  echo "clock-skew-bad: the figure was written without the slow hold row from reg_clk to clk"; exit 1; \
	elif grep -q 'no slack for slow reg_clk->clk hold' $(SKEW_DIR)/bad/log; then \
	  echo "clock-skew-bad: refused: $$(tail -n 1 $(SKEW_DIR)/bad/log)"; \
	else \
	  echo "clock-skew-bad: failed for another cause:"; cat $(SKEW_DIR)/bad/log; exit 1; \
	fi
