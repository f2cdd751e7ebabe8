FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR = $(BUILD)/synth
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SLICE_SOURCES = $(call design_files,designs/rob_slice.json)
TOP_SOURCES = $(call design_files,designs/rob_top.json)

define synthesize
mkdir -p $(@D)
FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(1) $(@D) $(THREADS) $(2) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
grep -h 'FLOW-04[02]' $(@D)/synth.log
cat $(@D)/summary.txt
endef

.PHONY: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/rob_slice/synth.v
synth-top: $(SYNTH_DIR)/rob_top/synth.v

$(SYNTH_DIR)/rob_slice/synth.v: tools/synth.tcl constraints/rob_slice.sdc designs/rob_slice.json $(SLICE_SOURCES)
	$(call synthesize,rob_slice,$(SLICE_SOURCES))

$(SYNTH_DIR)/rob_top/synth.v: tools/synth.tcl constraints/rob_top.sdc designs/rob_top.json $(TOP_SOURCES)
	$(call synthesize,rob_top,$(TOP_SOURCES))
