FLOW_HOME ?= /opt/orfs/flow
SLICE_BUILD = $(BUILD)/rob_slice
SLICE_NETLIST ?= $(BUILD)/synth/rob_slice/synth.v
SLICE_CONSTRAINTS = constraints/rob_slice.sdc
SLICE_SETUP = flow/lib.tcl flow/rob_slice/setup.tcl

slice_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(SLICE_BUILD) REPORTS_DIR=$(SLICE_BUILD)/reports \
  SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_CONSTRAINTS)

# A stage runs again only when the content of one of its inputs changed: its digest is rewritten
# only then, so a new time stamp alone restarts nothing.
define stage_digest
	@mkdir -p $(@D)
	@{ echo "threads $(THREADS)"; for file in $^; do echo "$$file $$(sha256sum < $$file)"; done; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: slice-floorplan slice-place slice-picture slice-check

slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-place: $(SLICE_BUILD)/2_place.odb
slice-picture: $(SLICE_BUILD)/rob_slice.png

$(SLICE_BUILD)/1_floorplan.digest: $(SLICE_SETUP) flow/rob_slice/floorplan.tcl flow/scan_swap.tcl $(SLICE_NETLIST) $(SLICE_CONSTRAINTS)
	$(stage_digest)

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/1_floorplan.digest
	@mkdir -p $(SLICE_BUILD)/reports
	$(slice_env) $(call slice_pnr,flow/rob_slice/floorplan.tcl,$(SLICE_BUILD)/1_floorplan.log)
	@grep -E '^(outline|compare logic|pin plan|feedthroughs|scan swap|starting utilization):' $(SLICE_BUILD)/1_floorplan.log

$(SLICE_BUILD)/1_floorplan.def $(SLICE_BUILD)/1_floorplan.v: $(SLICE_BUILD)/1_floorplan.odb ;

$(SLICE_BUILD)/2_place.digest: $(SLICE_SETUP) flow/rob_slice/place.tcl flow/scan_stitch.tcl $(SLICE_CONSTRAINTS) $(SLICE_BUILD)/1_floorplan.odb
	$(stage_digest)

$(SLICE_BUILD)/2_place.odb: $(SLICE_BUILD)/2_place.digest
	$(slice_env) $(call slice_pnr,flow/rob_slice/place.tcl,$(SLICE_BUILD)/2_place.log)
	@grep -E '^(scan chain [0-9]+|2_place|congestion):' $(SLICE_BUILD)/2_place.log

$(SLICE_BUILD)/2_place.def $(SLICE_BUILD)/2_place.v: $(SLICE_BUILD)/2_place.odb ;

# the place-and-route tool draws no picture, so the open one reads the DEF
$(SLICE_BUILD)/rob_slice.png: $(SLICE_BUILD)/2_place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -threads $(THREADS) -no_splash -exit scripts/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

slice-check: $(SLICE_BUILD)/1_floorplan.def $(SLICE_BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --setup flow/rob_slice/setup.tcl \
	  --floorplan $(SLICE_BUILD)/1_floorplan.def --placed $(SLICE_BUILD)/2_place.def
