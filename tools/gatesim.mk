# gate-level scan flush and reset check of the routed netlists in Poppy
GATESIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
PYTHON ?= python3
GATESIM_DIR = $(BUILD)/gatesim
GATESIM_SLICE_NETLIST ?= $(BUILD)/rob_slice/final.v
GATESIM_TOP_NETLIST ?= $(BUILD)/rob_top/final.v
GATESIM_OUT ?= $(GATESIM_DIR)
GATESIM_TIMEOUT ?= 600

# the kit's cell models are read in place, and the threshold flavours that it lacks are wrappers
# generated for the netlists
GATESIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_KIT_MODELS = $(sort $(wildcard $(GATESIM_KIT)/asap7sc7p5t_*.v)) $(GATESIM_KIT)/empty.v
GATESIM_SLICE_MACROS = tb/macros/macro_fault_pkg.sv tb/macros/fakeram7_64x256.sv
GATESIM_TOP_MACROS = tb/macros/macro_fault_pkg.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeram7_2048x39.sv

# the clock gate comes from the kit's models, which hold ICGx1 already
POPPY_GATE = timeout $(GATESIM_TIMEOUT) poppy sim --threads 2 --build-threads 2 --seed 1 -nospecify \
  +incdir+tb/gate $(addprefix -v ,$(GATESIM_KIT_MODELS))

# $(1) folder, $(2) netlists
define gatesim_cells
	@mkdir -p $(1)
	$(PYTHON) tb/gate/cells.py --netlists $(2) --cells $(GATESIM_KIT_MODELS) --out $(1)/cells.v
endef

# $(1) folder, $(2) testbench top, $(3) sources, $(4) options, $(5) summary prefix
define gatesim_run
	@rm -rf $(1)/cache; start=$$(date +%s); \
	$(POPPY_GATE) --cache $(1)/cache --top $(2) +incdir+$(1) $(4) $(3) $(1)/cells.v > $(1)/$(2).log 2>&1; status=$$?; rm -rf $(1)/cache; \
	grep -E '^(MISMATCH|FAIL|NOTE|in_ready rose)' $(1)/$(2).log | head -40; \
	summary=$$(grep -E '^$(5) ' $(1)/$(2).log | tail -1); \
	echo "$${summary:-$(2): no summary line, see $(1)/$(2).log} ($$(( $$(date +%s) - start )) s)"; \
	if [ $$status -ne 0 ] || ! echo "$$summary" | grep -qE ', 0 failed'; then \
	  grep -E 'error|FATAL' $(1)/$(2).log | head -5; exit 1; fi
endef

.PHONY: gatesim scan-flush-slice scan-flush-top reset-check-slice reset-check-top gatesim-bad

gatesim: scan-flush-slice scan-flush-top reset-check-slice reset-check-top

scan-flush-slice:
	$(call gatesim_cells,$(GATESIM_OUT)/scan-slice,$(GATESIM_SLICE_NETLIST))
	$(PYTHON) tb/gate/chains.py --level slice --netlist $(GATESIM_SLICE_NETLIST) \
	  --cells $(GATESIM_KIT_MODELS) $(GATESIM_SLICE_MACROS) --out $(GATESIM_OUT)/scan-slice/chains.svh
	$(call gatesim_run,$(GATESIM_OUT)/scan-slice,scan_flush_tb,tb/gate/scan_flush_tb.sv $(GATESIM_SLICE_NETLIST) $(GATESIM_SLICE_MACROS),,scan flush)

scan-flush-top:
	$(call gatesim_cells,$(GATESIM_OUT)/scan-top,$(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST))
	$(PYTHON) tb/gate/chains.py --level top --netlist $(GATESIM_TOP_NETLIST) --slice $(GATESIM_SLICE_NETLIST) \
	  --cells $(GATESIM_KIT_MODELS) $(GATESIM_TOP_MACROS) --out $(GATESIM_OUT)/scan-top/chains.svh
	$(call gatesim_run,$(GATESIM_OUT)/scan-top,scan_flush_tb,tb/gate/scan_flush_tb.sv $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_MACROS),-DGATE_TOP,scan flush)

reset-check-slice:
	$(call gatesim_cells,$(GATESIM_OUT)/reset-slice,$(GATESIM_SLICE_NETLIST))
	$(call gatesim_run,$(GATESIM_OUT)/reset-slice,reset_tb,tb/gate/reset_tb.sv $(GATESIM_SLICE_NETLIST) $(GATESIM_SLICE_MACROS),,reset check)

reset-check-top:
	$(call gatesim_cells,$(GATESIM_OUT)/reset-top,$(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST))
	$(call gatesim_run,$(GATESIM_OUT)/reset-top,reset_tb,tb/gate/reset_tb.sv $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_MACROS),-DGATE_TOP,reset check)

# Each bad copy must make its check fail with the line given, and the target passes only when
# every one does.
GATESIM_BAD = $(GATESIM_DIR)/bad

# $(1) case, $(2) fault and netlists of the copy, $(3) the check and the netlist it takes,
# $(4) the line that the check must fail with
define gatesim_bad_case
	if $(PYTHON) tb/gate/bad_netlist.py $(2) --cells $(GATESIM_KIT_MODELS) $(GATESIM_TOP_MACROS) \
	    --out $(GATESIM_BAD)/$(1)/netlist.v > $(GATESIM_BAD)/$(1).log 2>&1; then \
	  head -1 $(GATESIM_BAD)/$(1).log; \
	  if $(MAKE) --no-print-directory -f $(GATESIM_MAKEFILE) BUILD=$(BUILD) PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) \
	      $(3)=$(GATESIM_BAD)/$(1)/netlist.v GATESIM_OUT=$(GATESIM_BAD)/$(1) >> $(GATESIM_BAD)/$(1).log 2>&1; then \
	    echo "FAIL $(1): the check passed on the bad copy"; failed=$$((failed + 1)); \
	  elif line=$$(grep -m1 -E '$(4)' $(GATESIM_BAD)/$(1).log); then \
	    echo "PASS $(1): the check failed with: $$line"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $(1): the check failed, but not with /$(4)/"; tail -5 $(GATESIM_BAD)/$(1).log; failed=$$((failed + 1)); \
	  fi; \
	else \
	  cat $(GATESIM_BAD)/$(1).log; failed=$$((failed + 1)); \
	fi;
endef

gatesim-bad:
	@mkdir -p $(GATESIM_BAD); passed=0; failed=0; \
	$(call gatesim_bad_case,slice-tie-scan-in,tie-scan-in --netlist $(GATESIM_SLICE_NETLIST) --chain 'scan_out[1]' --stage 1000,scan-flush-slice GATESIM_SLICE_NETLIST,scan_in\[1\] -> scan_out\[1\]: starts at constant 0) \
	$(call gatesim_bad_case,slice-tie-scan-enable,tie-scan-enable --netlist $(GATESIM_SLICE_NETLIST) --chain 'scan_out[2]' --stage 1500,scan-flush-slice GATESIM_SLICE_NETLIST,^FAIL path 2 ) \
	$(call gatesim_bad_case,top-tie-scan-enable,tie-scan-enable --level top --netlist $(GATESIM_TOP_NETLIST) --slice $(GATESIM_SLICE_NETLIST) --chain 'scan_out[23]' --stage 20,scan-flush-top GATESIM_TOP_NETLIST,^FAIL path 23 ) \
	$(call gatesim_bad_case,slice-drop-reset,drop-reset --netlist $(GATESIM_SLICE_NETLIST) --port cmt_valid,reset-check-slice GATESIM_SLICE_NETLIST,^FAIL cmt_valid ) \
	echo "bad copies: $$passed caught, $$failed missed"; \
	[ $$failed -eq 0 ]
