FLOW_HOME ?= /opt/orfs/flow
SLICE_BUILD = $(BUILD)/rob_slice
SLICE_NETLIST ?= $(BUILD)/synth/rob_slice/synth.v
SLICE_CONSTRAINTS = constraints/rob_slice.sdc
SLICE_SETUP = flow/lib.tcl flow/spares.tcl flow/rob_slice/setup.tcl

SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7

slice_env = PLATFORM_DIR=$(SLICE_PLATFORM) RESULTS_DIR=$(SLICE_BUILD) REPORTS_DIR=$(SLICE_BUILD)/reports \
  SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_CONSTRAINTS)
# from the clock tree on, hold is repaired at the fast corner too
slice_tree_env = $(slice_env) CORNERS="slow fast"

# A stage runs again only when the content of one of its inputs changed: its digest is rewritten
# only then, so a new time stamp alone restarts nothing.
define stage_digest
	@mkdir -p $(@D)
	@{ echo "threads $(THREADS)"; for file in $^; do echo "$$file $$(sha256sum < $$file)"; done; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: slice-floorplan slice-place slice-cts slice-global-route slice-route slice-eco slice-final slice-gds slice-picture slice-check

slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-place: $(SLICE_BUILD)/2_place.odb
slice-cts: $(SLICE_BUILD)/3_cts.odb
slice-global-route: $(SLICE_BUILD)/4_global_route.odb
slice-route: $(SLICE_BUILD)/5_route.odb
slice-eco: $(SLICE_BUILD)/5_eco.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds
slice-picture: $(SLICE_BUILD)/rob_slice.png

# floorplan
$(SLICE_BUILD)/1_floorplan.digest: $(SLICE_SETUP) flow/rob_slice/floorplan.tcl flow/scan_swap.tcl $(SLICE_NETLIST) $(SLICE_CONSTRAINTS)
	$(stage_digest)

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/1_floorplan.digest
	@mkdir -p $(SLICE_BUILD)/reports
	$(slice_env) $(call slice_pnr,flow/rob_slice/floorplan.tcl,$(SLICE_BUILD)/1_floorplan.log)
	@grep -E '^(outline|compare logic|pin plan|pass-through|feedthroughs|scan swap|starting utilization):' $(SLICE_BUILD)/1_floorplan.log

$(SLICE_BUILD)/1_floorplan.def $(SLICE_BUILD)/1_floorplan.v: $(SLICE_BUILD)/1_floorplan.odb ;

# placement
$(SLICE_BUILD)/2_place.digest: $(SLICE_SETUP) flow/rob_slice/place.tcl flow/scan_stitch.tcl $(SLICE_CONSTRAINTS) $(SLICE_BUILD)/1_floorplan.odb
	$(stage_digest)

$(SLICE_BUILD)/2_place.odb: $(SLICE_BUILD)/2_place.digest
	$(slice_env) $(call slice_pnr,flow/rob_slice/place.tcl,$(SLICE_BUILD)/2_place.log)
	@grep -E '^(scan chain [0-9]+|2_place|congestion)[ :]' $(SLICE_BUILD)/2_place.log

$(SLICE_BUILD)/2_place.def $(SLICE_BUILD)/2_place.v: $(SLICE_BUILD)/2_place.odb ;

# clock tree
$(SLICE_BUILD)/3_cts.digest: $(SLICE_SETUP) flow/rob_slice/clock.tcl flow/scan_leaves.tcl $(SLICE_CONSTRAINTS) $(SLICE_BUILD)/2_place.odb
	$(stage_digest)

$(SLICE_BUILD)/3_cts.odb: $(SLICE_BUILD)/3_cts.digest
	$(slice_tree_env) $(call slice_pnr,flow/rob_slice/clock.tcl,$(SLICE_BUILD)/3_cts.log)
	@grep -E '^3_cts[ :]' $(SLICE_BUILD)/3_cts.log

$(SLICE_BUILD)/3_cts.def $(SLICE_BUILD)/3_cts.v: $(SLICE_BUILD)/3_cts.odb ;

# global route
# The router's last congestion table must be in the log and show no overflow. A stage that fails
# such a check keeps its database under another name, so that the next make runs it again.
define routed_overflow
	@awk '/GRT-0096/ { table = 1 } table && /^Total/ { total = $$NF; table = 0 } \
	  END { if (total == "") { print "global route: no congestion table in $(1)"; exit 1 } \
	        print "global route: " total " gcell edges over capacity"; exit (total > 0) }' $(1) \
	  || { mv $@ $(@:.odb=_failed.odb); exit 1; }
endef

# $(1) log, $(2) label of a count that must be zero
define zero_count
	@grep -Eq '^$(2): 0$$' $(1) || { grep -E '^$(2):' $(1) || echo "$(2): not in $(1)"; \
	  mv $@ $(@:.odb=_failed.odb); exit 1; }
endef

$(SLICE_BUILD)/4_global_route.digest: $(SLICE_SETUP) flow/rob_slice/global_route.tcl $(SLICE_CONSTRAINTS) $(SLICE_BUILD)/3_cts.odb
	$(stage_digest)

$(SLICE_BUILD)/4_global_route.odb: $(SLICE_BUILD)/4_global_route.digest
	$(slice_tree_env) $(call slice_pnr,flow/rob_slice/global_route.tcl,$(SLICE_BUILD)/4_global_route.log)
	@grep -E '^(4_global_route|congestion|port buffers|antennas)[ :]' $(SLICE_BUILD)/4_global_route.log
	$(call routed_overflow,$(SLICE_BUILD)/4_global_route.log)

$(SLICE_BUILD)/4_global_route.def $(SLICE_BUILD)/4_global_route.v: $(SLICE_BUILD)/4_global_route.odb ;

# detailed route
$(SLICE_BUILD)/5_route.digest: $(SLICE_SETUP) flow/extract.tcl flow/rob_slice/route.tcl $(SLICE_CONSTRAINTS) $(SLICE_BUILD)/4_global_route.odb
	$(stage_digest)

$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/5_route.digest
	$(slice_tree_env) $(call slice_pnr,flow/rob_slice/route.tcl,$(SLICE_BUILD)/5_route.log)
	@grep -E '^(5_route|router violations)[ :]' $(SLICE_BUILD)/5_route.log
	$(call routed_overflow,$(SLICE_BUILD)/5_route.log)
	$(call zero_count,$(SLICE_BUILD)/5_route.log,router violations)

$(SLICE_BUILD)/5_route.def $(SLICE_BUILD)/5_route.v: $(SLICE_BUILD)/5_route.odb ;

# ECO on the routed slice: slews and hold on the extraction that sign-off reads
$(SLICE_BUILD)/5_eco.digest: $(SLICE_SETUP) flow/extract.tcl flow/eco.tcl flow/rob_slice/eco.tcl $(SLICE_CONSTRAINTS) $(SLICE_BUILD)/5_route.odb
	$(stage_digest)

$(SLICE_BUILD)/5_eco.odb: $(SLICE_BUILD)/5_eco.digest
	$(slice_tree_env) $(call slice_pnr,flow/rob_slice/eco.tcl,$(SLICE_BUILD)/5_eco.log)
	@grep -E '^(5_eco|eco|limit violators|router violations)[ :]' $(SLICE_BUILD)/5_eco.log
	$(call zero_count,$(SLICE_BUILD)/5_eco.log,limit violators)
	$(call zero_count,$(SLICE_BUILD)/5_eco.log,router violations)

$(SLICE_BUILD)/5_eco.def $(SLICE_BUILD)/5_eco.v: $(SLICE_BUILD)/5_eco.odb ;

# fill, supplies and timing on extracted wires
$(SLICE_BUILD)/final.digest: $(SLICE_SETUP) flow/extract.tcl flow/rob_slice/final.tcl $(SLICE_CONSTRAINTS) $(SLICE_BUILD)/5_eco.odb
	$(stage_digest)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.digest
	$(slice_tree_env) $(call slice_pnr,flow/rob_slice/final.tcl,$(SLICE_BUILD)/final.log)
	@grep -E '^final[ :]' $(SLICE_BUILD)/final.log

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef: $(SLICE_BUILD)/final.odb ;

# The kit's cells come from their own GDS. The payload macros have no layout in the kit and stay
# empty cells.
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --tech $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(SLICE_PLATFORM)/lef/fakeram7_64x256.lef \
	  --gds $(foreach vt,R L SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram7_.*' $< $@ > $(SLICE_BUILD)/gds.log 2>&1 || { tail -n 20 $(SLICE_BUILD)/gds.log; exit 1; }
	@cat $(SLICE_BUILD)/gds.log

# the place-and-route tool draws no picture, so the open one reads the DEF
$(SLICE_BUILD)/rob_slice.png: $(SLICE_BUILD)/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(SLICE_PLATFORM) DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -threads $(THREADS) -no_splash -exit scripts/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

slice-check: $(SLICE_BUILD)/1_floorplan.def $(SLICE_BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --setup flow/rob_slice/setup.tcl \
	  --floorplan $(SLICE_BUILD)/1_floorplan.def --placed $(SLICE_BUILD)/2_place.def
