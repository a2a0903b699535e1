# ============================================================================
# handoff.mk    Hand-off views of the routed block and their checks
# ============================================================================

HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff
handoff: $(BUILD_DIR)/final.gds | $(BUILD_DIR)/logs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_DIR)/model.sdc
	for corner in SS TT FF; do \
	  INPUT_DB=$(BUILD_DIR)/final.odb CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) MODEL_SDC=$(HANDOFF_DIR)/model.sdc \
	    $(call run_layout,$(FLOW_DIR)/handoff.tcl) > $(BUILD_DIR)/logs/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/handoff_$$corner.log; exit 1; }; \
	done
	rm $(HANDOFF_DIR)/model.sdc
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	@for view in $(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(DESIGN).spef $(DESIGN)_SS.lib $(DESIGN)_TT.lib $(DESIGN)_FF.lib func.sdc shift.sdc; do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@echo "handoff: views in $(HANDOFF_DIR)"
