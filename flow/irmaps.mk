IR_MAPS_DIR ?= $(BUILD)/handoff/ir_maps
IR_TOP_RUN ?= $(SIGNOFF_DIR)/rob_top
IR_SLICE_RUN ?= $(SIGNOFF_DIR)/rob_slice
IR_MAPS_OPTIONS ?=
IR_MAPS_SELF_TEST ?= $(BUILD)/irmaps/self_test
IR_MAPS_RUNS = --top-run $(IR_TOP_RUN) --slice-run $(IR_SLICE_RUN)
IR_MAPS_PICTURES = ir_vdd.png ir_vss.png

.PHONY: ir-maps ir-maps-bad ir-maps-doc

# The maps are read from the IR results that the two sign-off runs left, and no run is started.
ir-maps:
	$(PYTHON) scripts/ir_maps.py $(IR_MAPS_RUNS) --out $(IR_MAPS_DIR) $(IR_MAPS_OPTIONS)

ir-maps-bad:
	$(PYTHON) scripts/ir_maps.py $(IR_MAPS_RUNS) --self-test $(IR_MAPS_SELF_TEST)

ir-maps-doc: ir-maps
	cp $(addprefix $(IR_MAPS_DIR)/,$(IR_MAPS_PICTURES) ir_maps.txt) doc/images/
