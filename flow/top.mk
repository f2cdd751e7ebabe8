TOP_BUILD = $(BUILD)/rob_top
TOP_NETLIST ?= $(BUILD)/synth/rob_top/synth.v
TOP_SDC = constraints/rob_top.sdc
SLICE_SDC = constraints/rob_slice.sdc
SLICE_PLACED_DB ?= $(BUILD)/rob_slice/2_place.odb
SLICE_STAGE ?= placed
SLICE_VIEWS = $(TOP_BUILD)/slice_views
SLICE_LEF = $(SLICE_VIEWS)/rob_slice.lef
SLICE_LIB = $(SLICE_VIEWS)/rob_slice_slow.lib
FLAT_DIR = $(TOP_BUILD)/flat
FLAT_SLACK_LIMIT ?= 0

top_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(TOP_BUILD) REPORTS_DIR=$(TOP_BUILD)/reports \
  SDC_FILE=$(TOP_SDC) SIGNOFF_MODE=func TOP_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB)

.PHONY: slice-views top-floorplan top-place top-picture flat-timing

# A stage runs again only when the content of one of its inputs changed. Its digest file is
# rewritten only then, so a new time stamp alone restarts nothing.
define content_digest
	@mkdir -p $(@D)
	@{ echo "threads $(THREADS) $(1)"; for file in $^; do echo "$$file $$(sha256sum < $$file)"; done; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# slice views, one session a corner
slice-views: $(SLICE_VIEWS)/rob_slice_slow.lib $(SLICE_VIEWS)/rob_slice_fast.lib $(SLICE_VIEWS)/rob_slice_typical.lib

$(SLICE_VIEWS)/views.digest: flow/slice_views.tcl flow/lib.tcl $(SLICE_PLACED_DB) $(SLICE_SDC)
	$(call content_digest,$(SLICE_STAGE))

$(SLICE_VIEWS)/rob_slice_%.lib: $(SLICE_VIEWS)/views.digest
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$* VIEW_STAGE=$(SLICE_STAGE) VIEW_DIR=$(SLICE_VIEWS) \
	  SLICE_DB=$(SLICE_PLACED_DB) SLICE_SDC=$(SLICE_SDC) SIGNOFF_MODE=func \
	  $(call slice_view,flow/slice_views.tcl,$(SLICE_VIEWS)/rob_slice_$*.log)

$(SLICE_LEF) $(SLICE_VIEWS)/rob_slice.v $(SLICE_VIEWS)/rob_slice_slow.spef: $(SLICE_VIEWS)/rob_slice_slow.lib ;

# floorplan
top-floorplan: $(TOP_BUILD)/1_floorplan.odb

$(TOP_BUILD)/1_floorplan.digest: flow/lib.tcl flow/rob_top/setup.tcl flow/rob_top/floorplan.tcl $(TOP_NETLIST) \
  $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB)
	$(call content_digest)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.digest
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_env) $(call top_pnr,flow/rob_top/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log)

# placement
top-place: $(TOP_BUILD)/2_place.odb

$(TOP_BUILD)/2_place.digest: flow/lib.tcl flow/rob_top/setup.tcl flow/rob_top/place.tcl $(TOP_BUILD)/1_floorplan.odb \
  $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB)
	$(call content_digest)

$(TOP_BUILD)/2_place.odb: $(TOP_BUILD)/2_place.digest
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_env) $(call top_pnr,flow/rob_top/place.tcl,$(TOP_BUILD)/logs/2_place.log)

$(TOP_BUILD)/2_place.def $(TOP_BUILD)/2_place_flat.v $(TOP_BUILD)/2_place.spef: $(TOP_BUILD)/2_place.odb ;

# picture of the placed top, without the M8 and M9 mesh that would hide everything else
define top_picture_script
read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef }
read_lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
read_lef $(SLICE_LEF)
read_def $(TOP_BUILD)/2_place.def
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V7" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  save_image -resolution 0.4 $(TOP_BUILD)/rob_top.png
} false
endef
export top_picture_script

top-picture: $(TOP_BUILD)/rob_top.png

$(TOP_BUILD)/rob_top.png: $(TOP_BUILD)/2_place.def $(SLICE_LEF)
	@echo "$$top_picture_script" > $(TOP_BUILD)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit $(TOP_BUILD)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1

# flat timing of the top with its four slices at placement
flat-timing: $(FLAT_DIR)/passed

$(FLAT_DIR)/flat.digest: scripts/flat_timing.tcl $(TOP_BUILD)/2_place_flat.v $(TOP_BUILD)/2_place.spef \
  $(SLICE_VIEWS)/rob_slice.v $(SLICE_VIEWS)/rob_slice_slow.spef $(TOP_SDC)
	$(call content_digest,$(FLAT_SLACK_LIMIT))

$(FLAT_DIR)/passed: $(FLAT_DIR)/flat.digest
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_NETLIST=$(TOP_BUILD)/2_place_flat.v \
	  TOP_SPEF=$(TOP_BUILD)/2_place.spef TOP_SDC=$(TOP_SDC) SLICE_NETLIST=$(SLICE_VIEWS)/rob_slice.v \
	  SLICE_SPEF=$(SLICE_VIEWS)/rob_slice_slow.spef FLAT_REPORTS=$(FLAT_DIR) FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) SIGNOFF_MODE=func \
	  $(call top_timer,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_timing.log)
	@cat $(FLAT_DIR)/flat_summary.txt
	@touch $@
