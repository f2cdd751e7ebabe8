TOP_BUILD = $(BUILD)/rob_top
TOP_NETLIST ?= $(BUILD)/synth/rob_top/synth.v
TOP_SDC = constraints/rob_top.sdc
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_SDC = constraints/rob_slice.sdc
SLICE_DB ?= $(BUILD)/rob_slice/final.odb
SLICE_GDS ?= $(BUILD)/rob_slice/final.gds
SLICE_STAGE ?= routed
SLICE_VIEWS = $(TOP_BUILD)/slice_views
SLICE_LEF = $(SLICE_VIEWS)/rob_slice.lef
SLICE_LIBS = $(foreach corner,slow fast typical,$(SLICE_VIEWS)/rob_slice_$(corner).lib)
FLAT_DIR = $(TOP_BUILD)/flat
FLAT_SLACK_LIMIT ?= 0

top_env = PLATFORM_DIR=$(TOP_PLATFORM) RESULTS_DIR=$(TOP_BUILD) REPORTS_DIR=$(TOP_BUILD)/reports \
  SDC_FILE=$(TOP_SDC) TOP_NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(SLICE_VIEWS)
# from the clock tree on, hold is repaired at the fast corner too
top_tree_env = $(top_env) CORNERS="slow fast"

.PHONY: slice-views top-floorplan top-place top-cts top-global-route top-route top-eco top-final top-gds top-picture top-picture-doc window-report west-picture \
  flat-timing flat-timing-place

# A stage runs again only when the content of one of its inputs changed. Its digest file is
# rewritten only then, so a new time stamp alone restarts nothing.
define content_digest
	@mkdir -p $(@D)
	@{ echo "threads $(THREADS) $(1)"; for file in $^; do echo "$$file $$(sha256sum < $$file)"; done; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# slice views, one session a corner
slice-views: $(SLICE_LIBS)

# The views run on one thread whatever THREADS says, so their digest records one.
$(SLICE_VIEWS)/views.digest: THREADS = 1
$(SLICE_VIEWS)/views.digest: flow/slice_views.tcl flow/lib.tcl flow/spares.tcl flow/extract.tcl scripts/view_budgets.py $(SLICE_DB) $(SLICE_SDC)
	$(call content_digest,$(SLICE_STAGE))

$(SLICE_VIEWS)/rob_slice_%.lib: $(SLICE_VIEWS)/views.digest
	PLATFORM_DIR=$(TOP_PLATFORM) VIEW_CORNER=$* VIEW_STAGE=$(SLICE_STAGE) VIEW_DIR=$(SLICE_VIEWS) \
	  SLICE_DB=$(SLICE_DB) SLICE_SDC=$(SLICE_SDC) SIGNOFF_MODE=func \
	  $(call slice_view,flow/slice_views.tcl,$(SLICE_VIEWS)/rob_slice_$*.log)
	$(PYTHON) scripts/view_budgets.py --lib $@ --budgets $(SLICE_VIEWS)/rob_slice_$*_budgets.txt \
	  --report $(SLICE_VIEWS)/rob_slice_$*_budgets_report.txt

$(SLICE_LEF) $(SLICE_VIEWS)/rob_slice.v: $(SLICE_VIEWS)/rob_slice_slow.lib ;
$(SLICE_VIEWS)/rob_slice_%.spef: $(SLICE_VIEWS)/rob_slice_%.lib ;

# floorplan
top-floorplan: $(TOP_BUILD)/1_floorplan.odb

$(TOP_BUILD)/1_floorplan.digest: flow/lib.tcl flow/spares.tcl flow/rob_top/setup.tcl flow/rob_top/floorplan.tcl flow/scan_swap.tcl $(TOP_NETLIST) \
  $(TOP_SDC) $(SLICE_LEF) $(SLICE_VIEWS)/rob_slice_slow.lib
	$(call content_digest)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.digest
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_env) $(call top_pnr,flow/rob_top/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log)

# placement
top-place: $(TOP_BUILD)/2_place.odb

$(TOP_BUILD)/2_place.digest: flow/lib.tcl flow/spares.tcl flow/rob_top/setup.tcl flow/rob_top/place.tcl flow/rob_top/scan.tcl $(TOP_BUILD)/1_floorplan.odb \
  $(TOP_SDC) $(SLICE_LEF) $(SLICE_VIEWS)/rob_slice_slow.lib
	$(call content_digest)

$(TOP_BUILD)/2_place.odb: $(TOP_BUILD)/2_place.digest
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_env) $(call top_pnr,flow/rob_top/place.tcl,$(TOP_BUILD)/logs/2_place.log)
	@grep -E '^(scan chain [0-9]+|2_place|congestion)[ :]' $(TOP_BUILD)/logs/2_place.log
	@awk '/GRT-0096/ { table = 1 } table && /^Total/ { total = $$NF; table = 0 } \
	  END { print "global route estimate: " (total == "" ? "no congestion table" : total " gcell edges over capacity") }' \
	  $(TOP_BUILD)/logs/2_place.log

$(TOP_BUILD)/2_place.def $(TOP_BUILD)/2_place_flat.v $(TOP_BUILD)/2_place.spef: $(TOP_BUILD)/2_place.odb ;

# From the global route on, the router's last congestion table must be in the log and show no
# overflow. Placement only reports its estimate. A stage that fails such a check keeps its database
# under another name, so that the next make runs it again.
define top_overflow
	@awk '/GRT-0096/ { table = 1 } table && /^Total/ { total = $$NF; table = 0 } \
	  END { if (total == "") { print "global route: no congestion table in $(1)"; exit 1 } \
	        print "global route: " total " gcell edges over capacity"; exit (total > 0) }' $(1) \
	  || { mv $@ $(@:.odb=_failed.odb); exit 1; }
endef

# $(1) log, $(2) label of a count that must be zero
define top_zero_count
	@grep -Eq '^$(2): 0$$' $(1) || { grep -E '^$(2):' $(1) || echo "$(2): not in $(1)"; \
	  mv $@ $(@:.odb=_failed.odb); exit 1; }
endef

# clock tree
top-cts: $(TOP_BUILD)/3_cts.odb

$(TOP_BUILD)/3_cts.digest: flow/lib.tcl flow/spares.tcl flow/rob_top/setup.tcl flow/rob_top/clock.tcl flow/scan_leaves.tcl \
  $(TOP_BUILD)/2_place.odb \
  $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIBS)
	$(call content_digest)

$(TOP_BUILD)/3_cts.odb: $(TOP_BUILD)/3_cts.digest
	$(top_tree_env) $(call top_pnr,flow/rob_top/clock.tcl,$(TOP_BUILD)/logs/3_cts.log)
	@grep -E '^(clock|3_cts)[ :]' $(TOP_BUILD)/logs/3_cts.log

$(TOP_BUILD)/3_cts.def: $(TOP_BUILD)/3_cts.odb ;

# global route
top-global-route: $(TOP_BUILD)/4_global_route.odb

$(TOP_BUILD)/4_global_route.digest: flow/lib.tcl flow/spares.tcl flow/rob_top/setup.tcl flow/rob_top/global_route.tcl \
  $(TOP_BUILD)/3_cts.odb $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIBS)
	$(call content_digest)

$(TOP_BUILD)/4_global_route.odb: $(TOP_BUILD)/4_global_route.digest
	$(top_tree_env) $(call top_pnr,flow/rob_top/global_route.tcl,$(TOP_BUILD)/logs/4_global_route.log)
	@grep -E '^(4_global_route|congestion|antennas)[ :]' $(TOP_BUILD)/logs/4_global_route.log
	$(call top_overflow,$(TOP_BUILD)/logs/4_global_route.log)

$(TOP_BUILD)/4_global_route.def: $(TOP_BUILD)/4_global_route.odb ;

# detailed route
top-route: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/5_route.digest: flow/lib.tcl flow/spares.tcl flow/extract.tcl flow/rob_top/setup.tcl flow/rob_top/route.tcl $(TOP_BUILD)/4_global_route.odb \
  $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIBS)
	$(call content_digest)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.digest
	$(top_tree_env) $(call top_pnr,flow/rob_top/route.tcl,$(TOP_BUILD)/logs/5_route.log)
	@grep -E '^(5_route|router violations)[ :]' $(TOP_BUILD)/logs/5_route.log
	$(call top_overflow,$(TOP_BUILD)/logs/5_route.log)
	$(call top_zero_count,$(TOP_BUILD)/logs/5_route.log,router violations)

$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/5_route.odb ;

# ECO on the routed design: buffers in front of inputs past their slew limit on extracted wires
top-eco: $(TOP_BUILD)/5_eco.odb

$(TOP_BUILD)/5_eco.digest: flow/lib.tcl flow/spares.tcl flow/rob_top/setup.tcl flow/rob_top/eco.tcl flow/eco.tcl flow/extract.tcl $(TOP_BUILD)/5_route.odb \
  $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIBS)
	$(call content_digest)

$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/5_eco.digest
	$(top_tree_env) $(call top_pnr,flow/rob_top/eco.tcl,$(TOP_BUILD)/logs/5_eco.log)
	@grep -E '^(5_eco|eco|limit violators|router violations)[ :]' $(TOP_BUILD)/logs/5_eco.log
	$(call top_zero_count,$(TOP_BUILD)/logs/5_eco.log,limit violators)
	$(call top_zero_count,$(TOP_BUILD)/logs/5_eco.log,router violations)

$(TOP_BUILD)/5_eco.def: $(TOP_BUILD)/5_eco.odb ;

# fill, supplies, the final database and timing on extracted wires
top-final: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/final.digest: flow/lib.tcl flow/spares.tcl flow/extract.tcl flow/rob_top/setup.tcl flow/rob_top/final.tcl $(TOP_BUILD)/5_eco.odb \
  $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIBS)
	$(call content_digest)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.digest
	$(top_tree_env) $(call top_pnr,flow/rob_top/final.tcl,$(TOP_BUILD)/logs/final.log)
	@grep -E '^(final|wiring faults)[ :]' $(TOP_BUILD)/logs/final.log
	$(call top_zero_count,$(TOP_BUILD)/logs/final.log,wiring faults)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final_flat.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

# The kit's cells and the routed slices come from their own GDS. The window macros have no layout
# in the kit and stay empty cells.
top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(SLICE_GDS) $(SLICE_LEF) scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(TOP_PLATFORM)/lef/fakeram7_2048x39.lef $(SLICE_LEF) \
	  --gds $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS) \
	  --allow-empty 'fakeram7_.*' $< $@ > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@cat $(TOP_BUILD)/logs/gds.log

# pictures of the placed and the routed top, without the M8 and M9 mesh that would hide everything
# else
define top_picture_script
read_lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef }
read_lef $(TOP_PLATFORM)/lef/fakeram7_2048x39.lef
read_lef $(SLICE_LEF)
read_def $$::env(PICTURE_DEF)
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
  save_image -resolution 0.4 $$::env(PICTURE_FILE)
} false
endef
export top_picture_script

top-picture: $(TOP_BUILD)/rob_top.png $(TOP_BUILD)/rob_top_place.png

# the README's picture, the routed top reduced to 560 pixels wide
top-picture-doc: $(TOP_BUILD)/rob_top.png
	convert $< -resize 560x -strip doc/images/rob_top.png

$(TOP_BUILD)/rob_top.png: $(TOP_BUILD)/final.def $(SLICE_LEF)
$(TOP_BUILD)/rob_top_place.png: $(TOP_BUILD)/2_place.def $(SLICE_LEF)
$(TOP_BUILD)/rob_top.png $(TOP_BUILD)/rob_top_place.png:
	@echo "$$top_picture_script" > $(TOP_BUILD)/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit \
	  $(TOP_BUILD)/picture.tcl > $(@:.png=_picture.log) 2>&1

# Flat timing of the top with its four slices, gate by gate: routed at every corner, or placed at
# the slow one.
flat-timing: $(foreach corner,slow fast typical,$(FLAT_DIR)/$(corner).passed)
flat-timing-place: $(FLAT_DIR)/place/slow.passed

$(FLAT_DIR)/%.digest: scripts/flat_timing.tcl $(TOP_BUILD)/final_flat.v $(TOP_BUILD)/final.spef \
  $(SLICE_VIEWS)/rob_slice.v $(SLICE_VIEWS)/rob_slice_%.spef $(TOP_SDC)
	$(call content_digest,$(FLAT_SLACK_LIMIT))

$(FLAT_DIR)/place/slow.digest: scripts/flat_timing.tcl $(TOP_BUILD)/2_place_flat.v $(TOP_BUILD)/2_place.spef \
  $(SLICE_VIEWS)/rob_slice.v $(SLICE_VIEWS)/rob_slice_slow.spef $(TOP_SDC)
	$(call content_digest,$(FLAT_SLACK_LIMIT))

# the digests are no intermediate files, or make would delete them and run every corner again
.PRECIOUS: $(FLAT_DIR)/%.digest

$(FLAT_DIR)/%.passed: flat_top = $(TOP_BUILD)/final
$(FLAT_DIR)/place/%.passed: flat_top = $(TOP_BUILD)/2_place

$(FLAT_DIR)/%.passed: $(FLAT_DIR)/%.digest
	@mkdir -p $(@D)
	PLATFORM_DIR=$(TOP_PLATFORM) FLAT_CORNER=$(notdir $*) FLAT_STAGE=$(if $(filter place/%,$*),placed,routed) \
	  TOP_NETLIST=$(flat_top)_flat.v TOP_SPEF=$(flat_top).spef TOP_SDC=$(TOP_SDC) \
	  SLICE_NETLIST=$(SLICE_VIEWS)/rob_slice.v SLICE_SPEF=$(SLICE_VIEWS)/rob_slice_$(notdir $*).spef \
	  FLAT_REPORTS=$(@D)/$(notdir $*) FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) SIGNOFF_MODE=func \
	  $(call top_timer,scripts/flat_timing.tcl,$(@D)/$(notdir $*).log)
	@cat $(@D)/$(notdir $*)/flat_summary.txt
	@touch $@

# Every input of every slice placement at or after its budget at every corner: the earliest arrival
# that flat timing gives it against the minimum input delay of the slice's constraints
# (scripts/slice_budgets.py). slice-budgets-bad shows the check failing on an arrival moved before its
# budget and on constraints with a minimum input delay that it does not read.
BUDGET_CORNERS = slow fast typical
.PHONY: slice-budgets slice-budgets-bad
slice-budgets: $(FLAT_DIR)/slice_budgets.txt

$(FLAT_DIR)/slice_budgets.txt: scripts/slice_budgets.py $(SLICE_CONSTRAINTS) $(foreach corner,$(BUDGET_CORNERS),$(FLAT_DIR)/$(corner).passed)
	$(PYTHON) scripts/slice_budgets.py --sdc $(SLICE_CONSTRAINTS) --report $@.next \
	  --corners $(foreach corner,$(BUDGET_CORNERS),$(corner)=$(FLAT_DIR)/$(corner)/slice_inputs.txt)
	@mv $@.next $@

slice-budgets-bad: scripts/slice_budgets.py $(FLAT_DIR)/fast.passed
	@mkdir -p $(FLAT_DIR)/bad
	@awk 'NR == 2 { $$5 = -100 } { print }' $(FLAT_DIR)/fast/slice_inputs.txt > $(FLAT_DIR)/bad/fast_early.txt
	@sed 's/^set input_budgets {/set_input_delay {*}$$core -min 3 [get_ports scan_in*]\n&/' $(SLICE_CONSTRAINTS) > $(FLAT_DIR)/bad/rob_slice.sdc
	@caught=0; \
	if $(PYTHON) scripts/slice_budgets.py --sdc $(SLICE_CONSTRAINTS) --report $(FLAT_DIR)/bad/early.txt \
	    --corners fast=$(FLAT_DIR)/bad/fast_early.txt > $(FLAT_DIR)/bad/early.log 2>&1; then \
	  echo "slice budgets bad: an arrival 100 ps before the mean passed"; \
	else caught=$$((caught + 1)); tail -n 1 $(FLAT_DIR)/bad/early.log; fi; \
	if $(PYTHON) scripts/slice_budgets.py --sdc $(FLAT_DIR)/bad/rob_slice.sdc --report $(FLAT_DIR)/bad/sdc.txt \
	    --corners fast=$(FLAT_DIR)/fast/slice_inputs.txt > $(FLAT_DIR)/bad/sdc.log 2>&1; then \
	  echo "slice budgets bad: constraints with an unread minimum input delay passed"; \
	else caught=$$((caught + 1)); tail -n 1 $(FLAT_DIR)/bad/sdc.log; fi; \
	echo "slice budgets bad: $$caught of 2 spoiled inputs caught"; [ $$caught -eq 2 ]

# the window macros' logic columns, pin wires and paths, at placement and after routing
# The report reads the databases as they stand and builds none of them.
window-report:
	@mkdir -p $(TOP_BUILD)/reports
	@for stage in 2_place final; do \
	  test -f $(TOP_BUILD)/$$stage.odb || { echo "window report: no $(TOP_BUILD)/$$stage.odb"; exit 1; }; \
	  $(MAKE) --no-print-directory -B $(TOP_BUILD)/reports/window_$$stage.txt || exit 1; \
	done

$(TOP_BUILD)/reports/window_%.txt:
	$(top_env) WINDOW_STAGE=$* WINDOW_REPORT=$@ $(call top_timer,scripts/window_report.tcl,$(@:.txt=.log))
	@cat $@

# the west strip at placement, cells only, for the window columns
define west_picture_script
read_lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef }
read_lef $(TOP_PLATFORM)/lef/fakeram7_2048x39.lef
read_lef $(SLICE_LEF)
read_def $(TOP_BUILD)/2_place.def
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -area {0 0 160 282.69} -resolution 0.25 $(TOP_BUILD)/rob_top_west_place.png
} false
endef
export west_picture_script

west-picture: $(TOP_BUILD)/rob_top_west_place.png

$(TOP_BUILD)/rob_top_west_place.png: $(TOP_BUILD)/2_place.def $(SLICE_LEF)
	@echo "$$west_picture_script" > $(TOP_BUILD)/west_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit \
	  $(TOP_BUILD)/west_picture.tcl > $(@:.png=_picture.log) 2>&1

# the placed slice and top with their spare cells highlighted, reduced for runs/spares.rst
.PHONY: spares-pictures
spares-pictures: $(SLICE_BUILD)/2_place.def $(TOP_BUILD)/2_place.def $(SLICE_LEF) scripts/spares_picture.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) EXTRA_LEFS="" DEF_FILE=$(SLICE_BUILD)/2_place.def IMAGE_FILE=$(SLICE_BUILD)/spares.png \
	  IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit \
	  scripts/spares_picture.tcl > $(SLICE_BUILD)/spares_picture.log 2>&1
	PLATFORM_DIR=$(TOP_PLATFORM) EXTRA_LEFS="$(SLICE_LEF)" DEF_FILE=$(TOP_BUILD)/2_place.def IMAGE_FILE=$(TOP_BUILD)/spares.png \
	  IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit \
	  scripts/spares_picture.tcl > $(TOP_BUILD)/spares_picture.log 2>&1
	convert $(SLICE_BUILD)/spares.png -resize 560x -strip doc/images/spares_slice.png
	convert $(TOP_BUILD)/spares.png -resize 720x -strip doc/images/spares_top.png

# each level's final layout by layer, from its shapes and placements, not the file's bytes
.PHONY: layout-digest
layout-digest: $(BUILD)/layout_digest/rob_slice.txt $(BUILD)/layout_digest/rob_top.txt

$(BUILD)/layout_digest/rob_slice.txt: $(SLICE_BUILD)/final.gds scripts/layout_digest.py
$(BUILD)/layout_digest/rob_top.txt: $(TOP_BUILD)/final.gds scripts/layout_digest.py
$(BUILD)/layout_digest/rob_slice.txt $(BUILD)/layout_digest/rob_top.txt:
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_digest.py $< --out $@
