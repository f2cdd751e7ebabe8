HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_TOP = $(HANDOFF_DIR)/rob_top
HANDOFF_SLICE = $(HANDOFF_DIR)/rob_slice
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_BAD = $(HANDOFF_DIR)/bad
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift bist
HANDOFF_JOBS ?= 3
HANDOFF_TECH = $(TOP_PLATFORM)/KLayout/asap7.lyt

# The top's Liberty is written from the block timed flat (or from the top over the slices' views,
# HANDOFF_MODEL=views). Its setup and clock-to-output must lie within the tolerance of the timing it
# stands for. Both models stay 2 to 7 ps off at clk, because they follow the 80 ps transition at
# the clock pin with about half the root buffer's delay change, and 8 ps is 1% of the period.
HANDOFF_MODEL ?= flat
HANDOFF_TOLERANCE ?= 8

HANDOFF_INPUTS = $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final_flat.v \
  $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.gds $(SLICE_DB) $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_GDS) \
  $(SLICE_LEF) $(SLICE_VIEWS)/rob_slice.v $(SLICE_LIBS) $(SLICE_VIEWS)/views.digest \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/rob_slice_$(corner).spef $(FLAT_DIR)/$(corner).digest \
    $(FLAT_DIR)/$(corner)/flat_summary.txt)

HANDOFF_TOP_VIEWS = rob_top.gds rob_top.lef $(foreach corner,$(HANDOFF_CORNERS),rob_top_$(corner).lib) rob_top.v \
  rob_top_flat.v rob_top.spef $(foreach mode,$(HANDOFF_MODES),rob_top_$(mode).sdc) rob_top_spares.tsv
HANDOFF_SLICE_VIEWS = rob_slice.gds rob_slice.lef $(foreach corner,$(HANDOFF_CORNERS),rob_slice_$(corner).lib) \
  rob_slice.v rob_slice.spef rob_slice_spares.tsv
HANDOFF_CHECK_NAMES = lef_rob_top lef_rob_slice gds_rob_top gds_rob_slice spef_rob_top spef_rob_slice \
  netlist_rob_top netlist_rob_top_module netlist_rob_top_flat netlist_rob_slice \
  $(foreach corner,$(HANDOFF_CORNERS),liberty_rob_top_$(corner) liberty_rob_slice_$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),sdc_$(mode)) spares_rob_slice spares_rob_top

# masters of each level's DEF, for the spare lists
HANDOFF_KIT_LEFS = $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SLICE_MASTERS = --lef $(HANDOFF_KIT_LEFS) $(TOP_PLATFORM)/lef/fakeram7_64x256.lef
HANDOFF_TOP_MASTERS = --lef $(HANDOFF_KIT_LEFS) $(TOP_PLATFORM)/lef/fakeram7_2048x39.lef $(SLICE_LEF)

.PHONY: handoff handoff-inputs handoff-views handoff-checks handoff-bad

# Every view is built again from the routed databases as they stand, each check then runs whatever
# another one gave, and the tally closes the log. No layout stage is a prerequisite, so none runs.
handoff:
	@mkdir -p $(HANDOFF_CHECKS); rm -f $(HANDOFF_CHECKS)/*.txt $(HANDOFF_DIR)/MANIFEST.txt; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(HANDOFF_JOBS) handoff-checks; \
	passed=0; failed=0; \
	for check in $(HANDOFF_CHECK_NAMES); do \
	  if tail -n 1 $(HANDOFF_CHECKS)/$$check.txt 2>/dev/null | grep -q ': PASS$$'; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "handoff: FAIL $$check"; \
	  fi; \
	done; \
	$(PYTHON) scripts/handoff_check.py manifest --dir $(HANDOFF_DIR) --folders rob_top rob_slice checks \
	  --expect $(addprefix rob_top/,$(HANDOFF_TOP_VIEWS)) $(addprefix rob_slice/,$(HANDOFF_SLICE_VIEWS)) \
	  --writer 'rob_top/rob_top\.lef=scripts/handoff_abstract.tcl' \
	    'rob_top/rob_top_[a-z]+\.lib=scripts/handoff_views.tcl' \
	    'rob_top/rob_top_[a-z]+\.sdc=scripts/handoff_sdc.tcl' \
	    'rob_top/rob_top_flat\.v=scripts/handoff_netlist.tcl' \
	    'rob_top/rob_top\.v=flow/handoff.mk, from $(TOP_BUILD)/final.v and $(SLICE_BUILD)/final.v' \
	    'rob_top/rob_top\.gds=flow/handoff.mk, a copy of $(TOP_BUILD)/final.gds' \
	    'rob_top/rob_top\.spef=flow/handoff.mk, a copy of $(TOP_BUILD)/final.spef' \
	    'rob_slice/rob_slice\.gds=flow/handoff.mk, a copy of $(SLICE_GDS)' \
	    'rob_slice/rob_slice\.v=flow/handoff.mk, a copy of $(SLICE_BUILD)/final.v' \
	    'rob_slice/rob_slice\.lef=flow/handoff.mk, a copy of $(SLICE_LEF) (flow/slice_views.tcl)' \
	    'rob_slice/rob_slice_[a-z]+\.lib=flow/handoff.mk, a copy of the view of that name in $(SLICE_VIEWS) (flow/slice_views.tcl)' \
	    'rob_slice/rob_slice\.spef=flow/handoff.mk, a copy of $(SLICE_VIEWS)/rob_slice_slow.spef (flow/slice_views.tcl)' \
	    'rob_top/rob_top_spares\.tsv=scripts/spares.py, from $(TOP_BUILD)/final.def' \
	    'rob_slice/rob_slice_spares\.tsv=scripts/spares.py, from $(SLICE_BUILD)/final.def' \
	    'checks/spares_.*=scripts/spares.py' \
	    'checks/.*=scripts/handoff_check.py' \
	  || failed=$$((failed + 1)); \
	echo "handoff: views in $(HANDOFF_DIR), checks in $(HANDOFF_CHECKS), $$(( $$(date +%s) - start )) s"; \
	echo "handoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The slice's views and the flat timing must come from the databases as they stand now. Their
# scripts are not compared, so that a changed comment does not stop the hand-off, and whatever the
# views hold is checked against the databases below.
handoff-inputs:
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_SLICE) $(HANDOFF_WORK)/flat $(HANDOFF_CHECKS)
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing, and the hand-off builds no layout stage"; exit 1; }; \
	done
	@for digest in $(SLICE_VIEWS)/views.digest $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_DIR)/$(corner).digest); do \
	  tail -n +2 $$digest | while read -r file sum rest; do \
	    case $$file in $(BUILD)/*) ;; *) continue ;; esac; \
	    [ "$$(sha256sum < $$file | cut -d' ' -f1)" = "$$sum" ] \
	      || { echo "handoff: $$file changed since $$digest was written"; exit 1; }; \
	  done || exit 1; \
	done

handoff-views: $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_VIEWS)) $(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_VIEWS))

handoff-checks: handoff-views $(foreach check,$(HANDOFF_CHECK_NAMES),$(HANDOFF_CHECKS)/$(check).txt)

# one thread a session, so that HANDOFF_JOBS sessions run side by side
$(HANDOFF_DIR)/%: THREADS = 1

# views of the top
$(HANDOFF_TOP)/rob_top.gds: handoff-inputs
	cp $(TOP_BUILD)/final.gds $@

$(HANDOFF_TOP)/rob_top.spef: handoff-inputs
	cp $(TOP_BUILD)/final.spef $@

$(HANDOFF_TOP)/rob_top.lef: handoff-inputs scripts/handoff_abstract.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) TOP_DB=$(TOP_BUILD)/final.odb SLICE_LEF=$(SLICE_LEF) HANDOFF_LEF=$@ \
	  HANDOFF_SUPPLY_LAYERS="M8 M9" $(call top_timer,scripts/handoff_abstract.tcl,$(HANDOFF_WORK)/rob_top_lef.log)

$(HANDOFF_TOP)/rob_top_%.lib: handoff-inputs scripts/handoff_views.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) HANDOFF_CORNER=$* HANDOFF_MODEL=$(HANDOFF_MODEL) HANDOFF_LIB=$@ \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/rob_top_$*_model.sdc SIGNOFF_MODE=func TOP_SDC=$(TOP_SDC) \
	  TOP_NETLIST=$(TOP_BUILD)/final_flat.v TOP_SPEF=$(TOP_BUILD)/final.spef TOP_DB=$(TOP_BUILD)/final.odb \
	  SLICE_NETLIST=$(SLICE_VIEWS)/rob_slice.v SLICE_SPEF=$(SLICE_VIEWS)/rob_slice_$*.spef SLICE_LEF=$(SLICE_LEF) \
	  SLICE_VIEWS=$(SLICE_VIEWS) $(call top_timer,scripts/handoff_views.tcl,$(HANDOFF_WORK)/rob_top_$*_lib.log)

# the constraints of each mode, and the port slacks that they give, for their check
$(HANDOFF_TOP)/rob_top_%.sdc: handoff-inputs scripts/handoff_sdc.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) SIGNOFF_MODE=$* TOP_SDC=$(TOP_SDC) TOP_DB=$(TOP_BUILD)/final.odb \
	  TOP_SPEF=$(TOP_BUILD)/final.spef SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_VIEWS) HANDOFF_SDC=$@ \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/sdc_$*_written.tsv \
	  $(call top_timer,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/rob_top_$*_sdc.log)

$(HANDOFF_WORK)/sdc_%_written.tsv: $(HANDOFF_TOP)/rob_top_%.sdc ;

# the figures stay for make handoff-bad and for reading
.PRECIOUS: $(HANDOFF_WORK)/rob_top_%_ports.tsv $(HANDOFF_WORK)/rob_slice_%_ports.tsv $(HANDOFF_WORK)/sdc_%_written.tsv \
  $(HANDOFF_WORK)/sdc_%_read.tsv

# the netlist with the slice's module, and flat
$(HANDOFF_TOP)/rob_top.v: handoff-inputs
	{ echo "// generated by flow/handoff.mk from $(TOP_BUILD)/final.v and $(SLICE_BUILD)/final.v"; \
	  cat $(TOP_BUILD)/final.v $(SLICE_BUILD)/final.v; } > $@

$(HANDOFF_TOP)/rob_top_flat.v: handoff-inputs scripts/handoff_netlist.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) TOP_NETLIST=$(TOP_BUILD)/final_flat.v SLICE_NETLIST=$(SLICE_VIEWS)/rob_slice.v \
	  HANDOFF_NETLIST=$@ $(call top_timer,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/rob_top_flat.log)

# views of the slice, as the top's flow uses them
$(HANDOFF_SLICE)/rob_slice.gds: handoff-inputs
	cp $(SLICE_GDS) $@

$(HANDOFF_SLICE)/rob_slice.lef: handoff-inputs
	cp $(SLICE_LEF) $@

$(HANDOFF_SLICE)/rob_slice_%.lib: handoff-inputs
	cp $(SLICE_VIEWS)/rob_slice_$*.lib $@

$(HANDOFF_SLICE)/rob_slice.v: handoff-inputs
	cp $(SLICE_BUILD)/final.v $@

# spare cells of each level, one row a cell
$(HANDOFF_TOP)/rob_top_spares.tsv: handoff-inputs scripts/spares.py
	$(PYTHON) scripts/spares.py list --def $(TOP_BUILD)/final.def $(HANDOFF_TOP_MASTERS) --out $@

$(HANDOFF_SLICE)/rob_slice_spares.tsv: handoff-inputs scripts/spares.py
	$(PYTHON) scripts/spares.py list --def $(SLICE_BUILD)/final.def $(HANDOFF_SLICE_MASTERS) --out $@

# The kit has one set of extraction rules, so the three corners' extractions are the same file but
# for the numbering of inner nodes, which its check confirms.
$(HANDOFF_SLICE)/rob_slice.spef: handoff-inputs
	cp $(SLICE_VIEWS)/rob_slice_slow.spef $@

# setup, clock-to-output and pass-through delays of every port, for the Liberty checks
$(HANDOFF_WORK)/rob_top_%_ports.tsv: handoff-inputs scripts/handoff_ports.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) HANDOFF_LEVEL=rob_top FLAT_CORNER=$* FLAT_STAGE=routed \
	  TOP_NETLIST=$(TOP_BUILD)/final_flat.v TOP_SPEF=$(TOP_BUILD)/final.spef TOP_SDC=$(TOP_SDC) \
	  SLICE_NETLIST=$(SLICE_VIEWS)/rob_slice.v SLICE_SPEF=$(SLICE_VIEWS)/rob_slice_$*.spef \
	  FLAT_REPORTS=$(HANDOFF_WORK)/flat/$* FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) SIGNOFF_MODE=func HANDOFF_PORTS=$@ \
	  $(call top_timer,scripts/handoff_ports.tcl,$(HANDOFF_WORK)/rob_top_$*_ports.log)

$(HANDOFF_WORK)/rob_slice_%_ports.tsv: handoff-inputs scripts/handoff_ports.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) HANDOFF_LEVEL=rob_slice HANDOFF_CORNER=$* SLICE_DB=$(SLICE_DB) \
	  SLICE_SDC=$(SLICE_SDC) SLICE_SPEF=$(SLICE_VIEWS)/rob_slice_$*.spef SIGNOFF_MODE=func HANDOFF_PORTS=$@ \
	  $(call top_timer,scripts/handoff_ports.tcl,$(HANDOFF_WORK)/rob_slice_$*_ports.log)

# checks
$(HANDOFF_CHECKS)/lef_rob_top.txt: $(HANDOFF_TOP)/rob_top.lef
	$(PYTHON) scripts/handoff_check.py --report $@ lef --lef $< --def $(TOP_BUILD)/final.def \
	  --supply-layers M8 M9 --supply-from-wires M8 --obstruction-layers M1 M2 M3 M4 M5 M6 M7 --open-layers M8 M9

$(HANDOFF_CHECKS)/lef_rob_slice.txt: $(HANDOFF_SLICE)/rob_slice.lef
	$(PYTHON) scripts/handoff_check.py --report $@ lef --lef $< --def $(SLICE_BUILD)/final.def \
	  --supply-layers M6 --obstruction-layers M1 M2 M3 M4 M5 M6 --open-layers M7 M8 M9

$(HANDOFF_CHECKS)/gds_rob_top.txt: $(HANDOFF_TOP)/rob_top.gds
	$(PYTHON) scripts/handoff_check.py --report $@ gds --gds $< --def $(TOP_BUILD)/final.def --tech $(HANDOFF_TECH) \
	  --allow-empty 'fakeram7_.*'

$(HANDOFF_CHECKS)/gds_rob_slice.txt: $(HANDOFF_SLICE)/rob_slice.gds
	$(PYTHON) scripts/handoff_check.py --report $@ gds --gds $< --def $(SLICE_BUILD)/final.def --tech $(HANDOFF_TECH) \
	  --allow-empty 'fakeram7_.*'

$(HANDOFF_CHECKS)/spef_rob_top.txt: $(HANDOFF_TOP)/rob_top.spef
	$(PYTHON) scripts/handoff_check.py --report $@ spef --spef $< --def $(TOP_BUILD)/final.def

$(HANDOFF_CHECKS)/spef_rob_slice.txt: $(HANDOFF_SLICE)/rob_slice.spef
	$(PYTHON) scripts/handoff_check.py --report $@ spef --spef $< --def $(SLICE_BUILD)/final.def \
	  --same-extraction $(SLICE_VIEWS)/rob_slice_typical.spef $(SLICE_VIEWS)/rob_slice_fast.spef

$(HANDOFF_CHECKS)/liberty_rob_top_%.txt: $(HANDOFF_TOP)/rob_top_%.lib $(HANDOFF_WORK)/rob_top_%_ports.tsv \
  $(HANDOFF_TOP)/rob_top_func.sdc
	$(PYTHON) scripts/handoff_check.py --report $@ liberty --lib $< --cell rob_top --ports $(word 2,$^) \
	  --sdc $(HANDOFF_TOP)/rob_top_func.sdc --def $(TOP_BUILD)/final.def --tolerance $(HANDOFF_TOLERANCE) \
	  --summary $(HANDOFF_WORK)/flat/$*/flat_summary.txt --reference-summary $(FLAT_DIR)/$*/flat_summary.txt

$(HANDOFF_CHECKS)/liberty_rob_slice_%.txt: $(HANDOFF_SLICE)/rob_slice_%.lib $(HANDOFF_WORK)/rob_slice_%_ports.tsv
	$(PYTHON) scripts/handoff_check.py --report $@ liberty --lib $< --cell rob_slice --ports $(word 2,$^) \
	  --sdc $(SLICE_SDC) --def $(SLICE_BUILD)/final.def --tolerance $(HANDOFF_TOLERANCE)

$(HANDOFF_CHECKS)/spares_rob_top.txt: $(HANDOFF_TOP)/rob_top_spares.tsv
	$(PYTHON) scripts/spares.py --report $@ check --def $(TOP_BUILD)/final.def $(HANDOFF_TOP_MASTERS) --list $< \
	  --clock-ports clk reg_clk

$(HANDOFF_CHECKS)/spares_rob_slice.txt: $(HANDOFF_SLICE)/rob_slice_spares.tsv
	$(PYTHON) scripts/spares.py --report $@ check --def $(SLICE_BUILD)/final.def $(HANDOFF_SLICE_MASTERS) --list $< \
	  --clock-ports clk

# each netlist linked with no black box, the top's own module against the slice's abstract
handoff_link = PLATFORM_DIR=$(TOP_PLATFORM) HANDOFF_NETLIST=$(1) HANDOFF_DESIGN=$(2) HANDOFF_SUMMARY=$(3) \
  $(call top_timer,scripts/handoff_link.tcl,$(3:.tsv=.log))

$(HANDOFF_WORK)/link_rob_top.tsv: $(HANDOFF_TOP)/rob_top.v scripts/handoff_link.tcl
	$(call handoff_link,$<,rob_top,$@)

$(HANDOFF_WORK)/link_rob_top_module.tsv: $(HANDOFF_TOP)/rob_top.v $(HANDOFF_SLICE)/rob_slice.lef \
  $(HANDOFF_SLICE)/rob_slice_slow.lib scripts/handoff_link.tcl
	awk '/^module rob_top[ (]/, /^endmodule/' $< > $(HANDOFF_WORK)/rob_top_module.v
	HANDOFF_BLOCK_LEF=$(HANDOFF_SLICE)/rob_slice.lef HANDOFF_BLOCK_LIB=$(HANDOFF_SLICE)/rob_slice_slow.lib \
	  $(call handoff_link,$(HANDOFF_WORK)/rob_top_module.v,rob_top,$@)

$(HANDOFF_WORK)/link_rob_top_flat.tsv: $(HANDOFF_TOP)/rob_top_flat.v scripts/handoff_link.tcl
	$(call handoff_link,$<,rob_top,$@)

$(HANDOFF_WORK)/link_rob_slice.tsv: $(HANDOFF_SLICE)/rob_slice.v scripts/handoff_link.tcl
	$(call handoff_link,$<,rob_slice,$@)

$(HANDOFF_CHECKS)/netlist_rob_top.txt: $(HANDOFF_WORK)/link_rob_top.tsv
	$(PYTHON) scripts/handoff_check.py --report $@ netlist --netlist $(HANDOFF_TOP)/rob_top.v --summary $< \
	  --def $(TOP_BUILD)/final.def --block-def $(SLICE_BUILD)/final.def

$(HANDOFF_CHECKS)/netlist_rob_top_module.txt: $(HANDOFF_WORK)/link_rob_top_module.tsv
	$(PYTHON) scripts/handoff_check.py --report $@ netlist --netlist $(HANDOFF_WORK)/rob_top_module.v --summary $< \
	  --def $(TOP_BUILD)/final.def

$(HANDOFF_CHECKS)/netlist_rob_top_flat.txt: $(HANDOFF_WORK)/link_rob_top_flat.tsv $(HANDOFF_WORK)/link_rob_top.tsv
	$(PYTHON) scripts/handoff_check.py --report $@ netlist --netlist $(HANDOFF_TOP)/rob_top_flat.v --summary $< \
	  --def $(TOP_BUILD)/final.def --logic-of $(HANDOFF_WORK)/link_rob_top.tsv \
	  --flat-summary $(FLAT_DIR)/slow/flat_summary.txt

$(HANDOFF_CHECKS)/netlist_rob_slice.txt: $(HANDOFF_WORK)/link_rob_slice.tsv
	$(PYTHON) scripts/handoff_check.py --report $@ netlist --netlist $(HANDOFF_SLICE)/rob_slice.v --summary $< \
	  --def $(SLICE_BUILD)/final.def

# each mode's file read back alone, with no mode variable set, must give every port the same slack
$(HANDOFF_WORK)/sdc_%_read.tsv: $(HANDOFF_TOP)/rob_top_%.sdc scripts/handoff_sdc.tcl
	unset SIGNOFF_MODE; PLATFORM_DIR=$(TOP_PLATFORM) TOP_DB=$(TOP_BUILD)/final.odb TOP_SPEF=$(TOP_BUILD)/final.spef \
	  SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_VIEWS) HANDOFF_SDC_READ=$< HANDOFF_SLACKS=$@ \
	  $(call top_timer,scripts/handoff_sdc.tcl,$(@:.tsv=.log))

$(HANDOFF_CHECKS)/sdc_%.txt: $(HANDOFF_WORK)/sdc_%_read.tsv $(HANDOFF_WORK)/sdc_%_written.tsv
	$(PYTHON) scripts/handoff_check.py --report $@ sdc --sdc $(HANDOFF_TOP)/rob_top_$*.sdc \
	  --written $(word 2,$^) --read-back $<

# Every check must refuse a copy of its view with one fault. The views of make handoff are read as
# they stand.
define handoff_refused
	@grep -q '$(2)' $(HANDOFF_BAD)/$(1).txt && tail -n 2 $(HANDOFF_BAD)/$(1).txt | head -n 1 | grep -qE '^[a-z]+: FAIL$$' \
	  && grep -q '^exit 1$$' $(HANDOFF_BAD)/$(1).txt \
	  && echo "handoff-bad: $(1) refused" || { echo "handoff-bad: $(1) was not refused"; exit 1; }
endef

# The spare check of a spoiled slice DEF runs against a list written from that copy, so that the
# fault put in is the one left to find.
handoff_spare_check = $(PYTHON) scripts/spares.py list --def $(HANDOFF_BAD)/$(1).def $(HANDOFF_SLICE_MASTERS) \
  --out $(HANDOFF_BAD)/$(1).tsv > /dev/null; $(PYTHON) scripts/spares.py --report $(HANDOFF_BAD)/$(1).txt check \
  --def $(HANDOFF_BAD)/$(1).def $(HANDOFF_SLICE_MASTERS) --list $(HANDOFF_BAD)/$(1).tsv --clock-ports clk > /dev/null; \
  echo "exit $$?" >> $(HANDOFF_BAD)/$(1).txt

handoff-bad: THREADS = 1
handoff-bad:
	@for file in $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_VIEWS)) $(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_VIEWS)) \
	  $(HANDOFF_WORK)/rob_top_slow_ports.tsv $(HANDOFF_WORK)/sdc_func_written.tsv $(HANDOFF_WORK)/link_rob_top.tsv; do \
	  test -s $$file || { echo "handoff-bad: no $$file, so make handoff must run first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)

# spoiled copies
	$(PYTHON) scripts/handoff_spoil.py lef-move $(HANDOFF_TOP)/rob_top.lef $(HANDOFF_BAD)/moved_pin.lef --name 'in_data[0]'
	$(PYTHON) scripts/handoff_spoil.py lef-drop $(HANDOFF_TOP)/rob_top.lef $(HANDOFF_BAD)/dropped_pin.lef --name cm_valid
	$(PYTHON) scripts/handoff_spoil.py liberty-drop-arc $(HANDOFF_TOP)/rob_top_slow.lib $(HANDOFF_BAD)/dropped_arc.lib \
	  --name in_valid
	$(PYTHON) scripts/handoff_spoil.py liberty-raise $(HANDOFF_TOP)/rob_top_slow.lib $(HANDOFF_BAD)/late_output.lib \
	  --name cm_valid
	$(PYTHON) scripts/handoff_spoil.py netlist-unknown-cell $(HANDOFF_TOP)/rob_top_flat.v $(HANDOFF_BAD)/unknown_cell.v \
	  --name BUFx2_ASAP7_75t_R
	$(PYTHON) scripts/handoff_spoil.py gds-drop-label $(HANDOFF_SLICE)/rob_slice.gds $(HANDOFF_BAD)/dropped_label.gds \
	  --name 'arr_valid[0]'
	$(PYTHON) scripts/handoff_spoil.py spef-drop-port $(HANDOFF_TOP)/rob_top.spef $(HANDOFF_BAD)/dropped_port.spef \
	  --name 'nack_valid'
	$(PYTHON) scripts/handoff_spoil.py sdc-drop-line $(HANDOFF_TOP)/rob_top_func.sdc $(HANDOFF_BAD)/dropped_delay.sdc \
	  --name 'set_output_delay 427.0000 .* -max .*\[get_ports \{cm_valid\}\]'
	$(PYTHON) scripts/spares.py spoil gate-input --def $(SLICE_BUILD)/final.def $(HANDOFF_SLICE_MASTERS) \
	  --out $(HANDOFF_BAD)/spare_input.def
	$(PYTHON) scripts/spares.py spoil gate-output --def $(SLICE_BUILD)/final.def $(HANDOFF_SLICE_MASTERS) \
	  --out $(HANDOFF_BAD)/spare_output.def
	$(PYTHON) scripts/spares.py spoil flop-d --def $(SLICE_BUILD)/final.def $(HANDOFF_SLICE_MASTERS) \
	  --out $(HANDOFF_BAD)/spare_data.def
	$(PYTHON) scripts/spares.py spoil flop-off-chain --def $(SLICE_BUILD)/final.def $(HANDOFF_SLICE_MASTERS) \
	  --out $(HANDOFF_BAD)/spare_chain.def
	$(PYTHON) scripts/spares.py spoil list-row --list $(HANDOFF_SLICE)/rob_slice_spares.tsv --out $(HANDOFF_BAD)/spare_row.tsv

# each check on its spoiled copy
	-$(PYTHON) scripts/handoff_check.py --report $(HANDOFF_BAD)/moved_pin.txt lef --lef $(HANDOFF_BAD)/moved_pin.lef \
	  --def $(TOP_BUILD)/final.def --supply-layers M8 M9 --supply-from-wires M8 \
	  --obstruction-layers M1 M2 M3 M4 M5 M6 M7 --open-layers M8 M9 > /dev/null; echo "exit $$?" >> $(HANDOFF_BAD)/moved_pin.txt
	-$(PYTHON) scripts/handoff_check.py --report $(HANDOFF_BAD)/dropped_pin.txt lef --lef $(HANDOFF_BAD)/dropped_pin.lef \
	  --def $(TOP_BUILD)/final.def --supply-layers M8 M9 --supply-from-wires M8 \
	  --obstruction-layers M1 M2 M3 M4 M5 M6 M7 --open-layers M8 M9 > /dev/null; echo "exit $$?" >> $(HANDOFF_BAD)/dropped_pin.txt
	-$(PYTHON) scripts/handoff_check.py --report $(HANDOFF_BAD)/dropped_arc.txt liberty --lib $(HANDOFF_BAD)/dropped_arc.lib \
	  --cell rob_top --ports $(HANDOFF_WORK)/rob_top_slow_ports.tsv --sdc $(HANDOFF_TOP)/rob_top_func.sdc \
	  --def $(TOP_BUILD)/final.def --tolerance $(HANDOFF_TOLERANCE) > /dev/null; echo "exit $$?" >> $(HANDOFF_BAD)/dropped_arc.txt
	-$(PYTHON) scripts/handoff_check.py --report $(HANDOFF_BAD)/late_output.txt liberty --lib $(HANDOFF_BAD)/late_output.lib \
	  --cell rob_top --ports $(HANDOFF_WORK)/rob_top_slow_ports.tsv --sdc $(HANDOFF_TOP)/rob_top_func.sdc \
	  --def $(TOP_BUILD)/final.def --tolerance $(HANDOFF_TOLERANCE) > /dev/null; echo "exit $$?" >> $(HANDOFF_BAD)/late_output.txt
	-$(call handoff_link,$(HANDOFF_BAD)/unknown_cell.v,rob_top,$(HANDOFF_BAD)/link_unknown_cell.tsv) > /dev/null
	-$(PYTHON) scripts/handoff_check.py --report $(HANDOFF_BAD)/unknown_cell.txt netlist --netlist $(HANDOFF_BAD)/unknown_cell.v \
	  --summary $(HANDOFF_BAD)/link_unknown_cell.tsv --def $(TOP_BUILD)/final.def \
	  --logic-of $(HANDOFF_WORK)/link_rob_top.tsv > /dev/null; echo "exit $$?" >> $(HANDOFF_BAD)/unknown_cell.txt
	-$(PYTHON) scripts/handoff_check.py --report $(HANDOFF_BAD)/dropped_label.txt gds --gds $(HANDOFF_BAD)/dropped_label.gds \
	  --def $(SLICE_BUILD)/final.def --tech $(HANDOFF_TECH) --allow-empty 'fakeram7_.*' > /dev/null; \
	  echo "exit $$?" >> $(HANDOFF_BAD)/dropped_label.txt
	-$(PYTHON) scripts/handoff_check.py --report $(HANDOFF_BAD)/dropped_port.txt spef --spef $(HANDOFF_BAD)/dropped_port.spef \
	  --def $(TOP_BUILD)/final.def > /dev/null; echo "exit $$?" >> $(HANDOFF_BAD)/dropped_port.txt
	-unset SIGNOFF_MODE; PLATFORM_DIR=$(TOP_PLATFORM) TOP_DB=$(TOP_BUILD)/final.odb TOP_SPEF=$(TOP_BUILD)/final.spef \
	  SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_VIEWS) HANDOFF_SDC_READ=$(HANDOFF_BAD)/dropped_delay.sdc \
	  HANDOFF_SLACKS=$(HANDOFF_BAD)/sdc_dropped_delay.tsv \
	  $(call top_timer,scripts/handoff_sdc.tcl,$(HANDOFF_BAD)/sdc_dropped_delay.log)
	-$(PYTHON) scripts/handoff_check.py --report $(HANDOFF_BAD)/dropped_delay.txt sdc --sdc $(HANDOFF_BAD)/dropped_delay.sdc \
	  --written $(HANDOFF_WORK)/sdc_func_written.tsv --read-back $(HANDOFF_BAD)/sdc_dropped_delay.tsv > /dev/null; \
	  echo "exit $$?" >> $(HANDOFF_BAD)/dropped_delay.txt
	-$(call handoff_spare_check,spare_input)
	-$(call handoff_spare_check,spare_output)
	-$(call handoff_spare_check,spare_data)
	-$(call handoff_spare_check,spare_chain)
	-$(PYTHON) scripts/spares.py --report $(HANDOFF_BAD)/spare_row.txt check --def $(SLICE_BUILD)/final.def \
	  $(HANDOFF_SLICE_MASTERS) --list $(HANDOFF_BAD)/spare_row.tsv --clock-ports clk > /dev/null; \
	  echo "exit $$?" >> $(HANDOFF_BAD)/spare_row.txt

# every one refused, for the fault put in
	@grep -h 'FAIL' $(HANDOFF_BAD)/*.txt | head -n 20
	$(call handoff_refused,moved_pin,FAIL: pin in_data\[0\]: LEF)
	$(call handoff_refused,dropped_pin,FAIL: port cm_valid of the DEF has no pin in the LEF)
	$(call handoff_refused,dropped_arc,FAIL: .*no setup_rising arc from clk at in_valid)
	$(call handoff_refused,late_output,FAIL: clock_to_output clk to cm_valid rise: Liberty)
	$(call handoff_refused,unknown_cell,FAIL: .*did not link)
	@grep -q 'NO_SUCH_CELL_ASAP7' $(HANDOFF_BAD)/link_unknown_cell.log \
	  || { echo "handoff-bad: the link log does not name the unknown cell"; exit 1; }
	$(call handoff_refused,dropped_label,FAIL: port arr_valid\[0\] has no label)
	$(call handoff_refused,dropped_port,FAIL: port nack_valid of the DEF is not in the SPEF)
	$(call handoff_refused,dropped_delay,FAIL: cm_valid setup: .* written)
	$(call handoff_refused,spare_input,FAIL: gate spare_g.* input .* which no tie cell drives)
	$(call handoff_refused,spare_output,FAIL: gate spare_g.* output .* drives )
	$(call handoff_refused,spare_data,FAIL: flop spare_g.* D is on .* which no tie cell drives)
	$(call handoff_refused,spare_chain,FAIL: flop spare_g.* is on no scan chain)
	$(call handoff_refused,spare_row,FAIL: spare spare_g.* of the DEF is not in the list)
	@echo "handoff-bad: every check refused its faulty copy"
