NETLIST ?=
EQUIV_WALL ?= 3600

.PHONY: equiv-slice equiv-top
equiv-slice: $(or $(NETLIST),$(SYNTH_DIR)/rob_slice/synth.v)
	$(PYTHON) tools/eqcheck/prove.py rob_slice $< --build $(BUILD) --threads $(THREADS) --wall $(EQUIV_WALL)

equiv-top: $(or $(NETLIST),$(SYNTH_DIR)/rob_top/synth.v)
	$(PYTHON) tools/eqcheck/prove.py rob_top $< --build $(BUILD) --threads $(THREADS) --wall $(EQUIV_WALL)
