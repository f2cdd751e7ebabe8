BOUNDARY_DIR ?= $(TOP_BUILD)/boundary
BOUNDARY_TOP ?= $(TOP_BUILD)/final
BOUNDARY_SLICE ?= $(SLICE_VIEWS)
BOUNDARY_VIEWS ?= $(SLICE_VIEWS)
BOUNDARY_CORNERS = slow typical fast

.PHONY: boundary-timing

# Paths across the slice boundary, timed once with the slices' Liberty views and once gate by gate,
# at every corner. The table compares the two and fails where a class or a pin is missing.
boundary-timing: $(BOUNDARY_DIR)/boundary_table.txt

$(BOUNDARY_DIR)/boundary_table.txt: scripts/boundary_table.py \
  $(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY_DIR)/boundary_hier_$(corner).tsv $(BOUNDARY_DIR)/boundary_flat_$(corner).tsv)
	$(PYTHON) scripts/boundary_table.py $(BOUNDARY_DIR) --corners $(BOUNDARY_CORNERS) --output $@

$(BOUNDARY_DIR)/hier_%.digest: scripts/boundary_timing.tcl $(BOUNDARY_TOP)_flat.v $(BOUNDARY_TOP).spef \
  $(BOUNDARY_VIEWS)/rob_slice_%.lib $(TOP_SDC)
	$(call content_digest)

$(BOUNDARY_DIR)/flat_%.digest: scripts/boundary_timing.tcl $(BOUNDARY_TOP)_flat.v $(BOUNDARY_TOP).spef \
  $(BOUNDARY_SLICE)/rob_slice.v $(BOUNDARY_SLICE)/rob_slice_%.spef $(TOP_SDC)
	$(call content_digest)

# Named here, so that make never deletes them as intermediate files after the run.
.PRECIOUS: $(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY_DIR)/hier_$(corner).digest \
  $(BOUNDARY_DIR)/flat_$(corner).digest $(BOUNDARY_VIEWS)/rob_slice_$(corner).lib \
  $(BOUNDARY_SLICE)/rob_slice_$(corner).spef)

# both views time the top netlist without taps and fill, which have no timing views
$(BOUNDARY_DIR)/boundary_hier_%.tsv: $(BOUNDARY_DIR)/hier_%.digest
	PLATFORM_DIR=$(TOP_PLATFORM) BOUNDARY_VIEW=hier BOUNDARY_CORNER=$* BOUNDARY_REPORTS=$(@D) \
	  TOP_NETLIST=$(BOUNDARY_TOP)_flat.v TOP_SPEF=$(BOUNDARY_TOP).spef TOP_SDC=$(TOP_SDC) \
	  SLICE_LIB=$(BOUNDARY_VIEWS)/rob_slice_$*.lib SIGNOFF_MODE=func \
	  $(call top_timer,scripts/boundary_timing.tcl,$(@D)/hier_$*.log)

$(BOUNDARY_DIR)/boundary_flat_%.tsv: $(BOUNDARY_DIR)/flat_%.digest
	PLATFORM_DIR=$(TOP_PLATFORM) BOUNDARY_VIEW=flat BOUNDARY_CORNER=$* BOUNDARY_REPORTS=$(@D) \
	  TOP_NETLIST=$(BOUNDARY_TOP)_flat.v TOP_SPEF=$(BOUNDARY_TOP).spef TOP_SDC=$(TOP_SDC) \
	  SLICE_NETLIST=$(BOUNDARY_SLICE)/rob_slice.v SLICE_SPEF=$(BOUNDARY_SLICE)/rob_slice_$*.spef SIGNOFF_MODE=func \
	  $(call top_timer,scripts/boundary_timing.tcl,$(@D)/flat_$*.log)
