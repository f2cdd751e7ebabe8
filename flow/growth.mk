GROWTH_DIR ?= $(BUILD)/growth
GROWTH_SLICE_STAGES = 1_floorplan 2_place 3_cts 4_global_route 5_route 5_eco final
GROWTH_TOP_STAGES = 1_floorplan 2_place 3_cts 4_global_route 5_route 5_eco final

.PHONY: cell-growth cell-growth-bad

# Cells of every stage by cause, at both levels. The stage DEFs are read as they stand and are no
# prerequisites, so that no stage of the flow runs again. A missing DEF fails the script.
cell-growth:
	@mkdir -p $(GROWTH_DIR)
	$(PYTHON) scripts/cell_growth.py --netlist $(SLICE_NETLIST) --stage-dir $(SLICE_BUILD) \
	  --stages $(GROWTH_SLICE_STAGES) --json $(GROWTH_DIR)/rob_slice.json > $(GROWTH_DIR)/rob_slice.txt
	$(PYTHON) scripts/cell_growth.py --netlist $(TOP_NETLIST) --stage-dir $(TOP_BUILD) \
	  --stages $(GROWTH_TOP_STAGES) --array-master rob_slice --array-lef $(SLICE_LEF) \
	  --json $(GROWTH_DIR)/rob_top.json > $(GROWTH_DIR)/rob_top.txt
	@cat $(GROWTH_DIR)/rob_slice.txt $(GROWTH_DIR)/rob_top.txt

# The script must refuse a floorplan DEF with one component line cut short, and a stage whose DEF
# is missing.
cell-growth-bad:
	@mkdir -p $(GROWTH_DIR)/bad
	sed '/^COMPONENTS/{n;s/.*/    - cut_short ;/}' $(SLICE_BUILD)/1_floorplan.def > $(GROWTH_DIR)/bad/1_floorplan.def
	-$(PYTHON) scripts/cell_growth.py --netlist $(SLICE_NETLIST) --stage-dir $(GROWTH_DIR)/bad \
	  --stages 1_floorplan > /dev/null 2> $(GROWTH_DIR)/bad/cut_short.log; \
	  echo "exit $$?" >> $(GROWTH_DIR)/bad/cut_short.log
	-$(PYTHON) scripts/cell_growth.py --netlist $(SLICE_NETLIST) --stage-dir $(GROWTH_DIR)/bad \
	  --stages 2_place > /dev/null 2> $(GROWTH_DIR)/bad/missing.log; \
	  echo "exit $$?" >> $(GROWTH_DIR)/bad/missing.log
	@cat $(GROWTH_DIR)/bad/cut_short.log $(GROWTH_DIR)/bad/missing.log
	@grep -q 'FAIL: .*unparsed component: - cut_short' $(GROWTH_DIR)/bad/cut_short.log \
	  && grep -q '^exit 1$$' $(GROWTH_DIR)/bad/cut_short.log \
	  || { echo "cell growth: the cut component line was not refused"; exit 1; }
	@grep -q 'FAIL: .*2_place.def: no such DEF' $(GROWTH_DIR)/bad/missing.log \
	  && grep -q '^exit 1$$' $(GROWTH_DIR)/bad/missing.log \
	  || { echo "cell growth: the missing DEF was not refused"; exit 1; }
	@echo "cell growth: both faulty inputs refused"
