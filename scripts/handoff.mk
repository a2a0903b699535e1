# ============================================================================
# handoff.mk    Hand-off views of the routed block and their checks
# ============================================================================

# HANDOFF_LAYOUT=build/eco/marinera writes the views of an ECO's layout
HANDOFF_LAYOUT ?= $(BUILD_DIR)
HANDOFF_DIR     = $(HANDOFF_LAYOUT)/handoff
HANDOFF_WORK    = $(HANDOFF_LAYOUT)/handoff_work
HANDOFF_CORNER := SS
RUN            ?=
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2> /dev/null)

HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_TT.lib $(DESIGN)_FF.lib \
                 $(DESIGN)_shift_SS.lib $(DESIGN)_shift_FF.lib $(DESIGN)_SS.spef $(DESIGN)_FF.spef func.sdc shift.sdc \
                 lane_pins.txt

# Timing models, each as mode:library
HANDOFF_MODELS := func:$(DESIGN)_SS func:$(DESIGN)_TT func:$(DESIGN)_FF shift:$(DESIGN)_shift_SS shift:$(DESIGN)_shift_FF

LANE_DEF ?= $(PLACED_DEF)

.PHONY: handoff handoff-views handoff-views-fails handoff-model-fails handoff-shift-model-fails handoff-sdc-fails
.PHONY: handoff-manifest-fails
.PHONY: check-lane-pins check-lane-pins-fails

# ============================================================================
# Views
# ============================================================================

# Every view comes from the routed block of one run and is stamped with
# the commit, so the work tree must match HEAD for the whole run
# A metal-only change also compares its masks with the start's GDS, which
# is built first. ECO_START and ECO_SPARES are set after this file is read,
# so the GDS is made from the recipe, not named as a prerequisite.
HANDOFF_MASK_START = $(if $(filter $(ECO_BUILD),$(HANDOFF_LAYOUT)),$(if $(ECO_SPARES),$(ECO_START)/final.gds))

handoff: $(HANDOFF_LAYOUT)/final.gds | $(BUILD_DIR)/logs
	@test -n "$(RUN)" || { echo "handoff: name the run of the layout, make handoff RUN=N"; exit 1; }
	$(if $(HANDOFF_MASK_START),$(MAKE) --no-print-directory $(HANDOFF_MASK_START))
	@test -z "$$(git status --porcelain --untracked-files=no)" \
	  || { git status --short --untracked-files=no; echo "handoff: tracked files differ from HEAD"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)

	grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_WORK)/model_func.sdc
	grep -v '^set_driving_cell' constraints/shift.sdc > $(HANDOFF_WORK)/model_shift.sdc
	$(call logged,handoff_timing_SS,$(call handoff_model,func,SS,$(DESIGN)_SS))
	$(call logged,handoff_timing_TT,$(call handoff_model,func,TT,$(DESIGN)_TT))
	$(call logged,handoff_timing_FF,$(call handoff_model,func,FF,$(DESIGN)_FF))
	$(call logged,handoff_timing_shift_SS,$(call handoff_model,shift,SS,$(DESIGN)_shift_SS))
	$(call logged,handoff_timing_shift_FF,$(call handoff_model,shift,FF,$(DESIGN)_shift_FF))

	$(call logged,handoff_sdc_func,$(call handoff_session,constraints,$(HANDOFF_CORNER),MODE=func MODE_SDC=constraints/func.sdc))
	$(call logged,handoff_sdc_shift,$(call handoff_session,constraints,$(HANDOFF_CORNER),MODE=shift MODE_SDC=constraints/shift.sdc))
	mv $(HANDOFF_WORK)/$(DESIGN)_SS.spef $(HANDOFF_WORK)/$(DESIGN)_FF.spef $(HANDOFF_DIR)/
	for mode in func shift; do \
	  python3 scripts/handoff_views.py sdc --source constraints/$$mode.sdc --written $(HANDOFF_WORK)/$$mode.sdc \
	    --mode $$mode --corner $(HANDOFF_CORNER) --run $(RUN) --commit $(HANDOFF_COMMIT) --out $(HANDOFF_DIR)/$$mode.sdc \
	    || exit 1; \
	done

	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	python3 scripts/lane_pins.py write --def $(HANDOFF_LAYOUT)/final.def --out $(HANDOFF_DIR)/lane_pins.txt \
	  --run $(RUN) --commit $(HANDOFF_COMMIT)
	python3 scripts/lane_pins.py check --view $(HANDOFF_DIR)/lane_pins.txt > $(HANDOFF_WORK)/lane_pins.txt \
	  || { cat $(HANDOFF_WORK)/lane_pins.txt; exit 1; }

	@$(MAKE) --no-print-directory handoff-views
	python3 scripts/handoff_views.py manifest-write --dir $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) \
	  --run $(RUN) --commit $(HANDOFF_COMMIT)
	python3 scripts/handoff_views.py manifest-verify --dir $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) \
	  > $(HANDOFF_WORK)/manifest.txt || { cat $(HANDOFF_WORK)/manifest.txt; exit 1; }
	@$(MAKE) --no-print-directory handoff-compare-fails
	$(if $(HANDOFF_MASK_START),$(MAKE) --no-print-directory mask-diff \
	  MASK_BEFORE=$(HANDOFF_MASK_START) MASK_AFTER=$(HANDOFF_LAYOUT)/final.gds MASK_REPORT=$(HANDOFF_DIR)/masks.txt)
	@echo "handoff: views of run $(RUN) at $(HANDOFF_COMMIT) in $(HANDOFF_DIR)"

# $(call handoff_session,STEP,CORNER[,SETTINGS]): one session of the
# layout tool on the routed block
handoff_session = $(3) INPUT_DB=$(HANDOFF_LAYOUT)/final.odb HANDOFF_STEP=$(1) CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
                  HANDOFF_WORK=$(HANDOFF_WORK) $(call run_layout,$(FLOW_DIR)/handoff.tcl)

# $(call handoff_model,MODE,CORNER,LIBRARY): the timing model of one mode
# at one corner
handoff_model = $(call handoff_session,model,$(2),MODE=$(1) MODEL_SDC=$(HANDOFF_WORK)/model_$(1).sdc MODEL_LIBRARY=$(3))

# ============================================================================
# Checks of the views
# ============================================================================

# What an integrator checks on receipt: the pins and arcs of each timing
# model, and one port list across every view
handoff-views:
	@for model in $(HANDOFF_MODELS); do \
	  mode=$${model%%:*}; library=$${model#*:}; \
	  python3 scripts/handoff_views.py model --lib $(HANDOFF_DIR)/$$library.lib --sdc $(HANDOFF_DIR)/$$mode.sdc \
	    --netlist $(HANDOFF_DIR)/$(DESIGN).v --model-sdc $(HANDOFF_WORK)/$$library.sdc \
	    > $(HANDOFF_WORK)/$$library.txt || { cat $(HANDOFF_WORK)/$$library.txt; exit 1; }; \
	  tail -1 $(HANDOFF_WORK)/$$library.txt | sed "s/^/timing model $$library: /"; \
	done
	@python3 scripts/handoff_views.py match --lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  $(foreach model,$(HANDOFF_MODELS),--lib $(HANDOFF_DIR)/$(lastword $(subst :, ,$(model))).lib) \
	  --sdc $(HANDOFF_DIR)/func.sdc --sdc $(HANDOFF_DIR)/shift.sdc > $(HANDOFF_WORK)/match.txt \
	  || { cat $(HANDOFF_WORK)/match.txt; exit 1; }
	@tail -1 $(HANDOFF_WORK)/match.txt | sed "s/^/view ports: /"

# A LEF without rx_clk2 must be refused against the other views
handoff-views-fails:
	@mkdir -p $(HANDOFF_WORK)/pin_removed
	python3 tests/cases/make_view_pin_removed.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --pin rx_clk2 \
	  --out $(HANDOFF_WORK)/pin_removed/$(DESIGN).lef
	@if python3 scripts/handoff_views.py match --lef $(HANDOFF_WORK)/pin_removed/$(DESIGN).lef \
	      --netlist $(HANDOFF_DIR)/$(DESIGN).v --lib $(HANDOFF_DIR)/$(DESIGN)_SS.lib \
	      --sdc $(HANDOFF_DIR)/func.sdc --sdc $(HANDOFF_DIR)/shift.sdc > $(HANDOFF_WORK)/pin_removed/match.txt; then \
	  cat $(HANDOFF_WORK)/pin_removed/match.txt; echo "view check passed a LEF without rx_clk2"; exit 1; \
	fi
	@grep -q "^FAIL  LEF ports .*missing: \['rx_clk2'\]" $(HANDOFF_WORK)/pin_removed/match.txt \
	  || { cat $(HANDOFF_WORK)/pin_removed/match.txt; echo "missed: rx_clk2"; exit 1; }
	@echo "view check refused the LEF without rx_clk2"

# A model without the arcs of rx_data1[5] and without the clock attribute
# of rx_clk2 must be refused for both
handoff-model-fails:
	@mkdir -p $(HANDOFF_WORK)/arc_removed
	python3 tests/cases/make_model_arc_removed.py --lib $(HANDOFF_DIR)/$(DESIGN)_SS.lib --data-pin 'rx_data1[5]' \
	  --clock-pin rx_clk2 --out $(HANDOFF_WORK)/arc_removed/$(DESIGN)_SS.lib
	@if python3 scripts/handoff_views.py model --lib $(HANDOFF_WORK)/arc_removed/$(DESIGN)_SS.lib \
	      --sdc $(HANDOFF_DIR)/func.sdc --netlist $(HANDOFF_DIR)/$(DESIGN).v --model-sdc $(HANDOFF_WORK)/$(DESIGN)_SS.sdc \
	      > $(HANDOFF_WORK)/arc_removed/model.txt; then \
	  cat $(HANDOFF_WORK)/arc_removed/model.txt; echo "model check passed a model with defects"; exit 1; \
	fi
	@for defect in "clock rx_clk2 *not a clock" "lanes arcs .*missing: \['rx_data1\[5\]'\]"; do \
	  grep -q "^FAIL  $$defect" $(HANDOFF_WORK)/arc_removed/model.txt \
	    || { cat $(HANDOFF_WORK)/arc_removed/model.txt; echo "missed: $$defect"; exit 1; }; \
	done
	@echo "model check refused the model for its defects"

# A shift model without the arcs of scan_out[3] and the clock attribute of
# hclk, with arcs on the held scan_en and the func library name, checked
# as if written from the whole func constraints, must be refused for each
handoff-shift-model-fails:
	@mkdir -p $(HANDOFF_WORK)/shift_bad
	python3 tests/cases/make_model_shift_bad.py --lib $(HANDOFF_DIR)/$(DESIGN)_shift_SS.lib --data-pin 'scan_out[3]' \
	  --clock-pin hclk --held-pin scan_en --arcs-from 'scan_in[0]' --library $(DESIGN)_SS \
	  --out $(HANDOFF_WORK)/shift_bad/$(DESIGN)_shift_SS.lib
	@if python3 scripts/handoff_views.py model --lib $(HANDOFF_WORK)/shift_bad/$(DESIGN)_shift_SS.lib \
	      --sdc $(HANDOFF_DIR)/shift.sdc --netlist $(HANDOFF_DIR)/$(DESIGN).v --model-sdc $(HANDOFF_WORK)/func.sdc \
	      > $(HANDOFF_WORK)/shift_bad/model.txt; then \
	  cat $(HANDOFF_WORK)/shift_bad/model.txt; echo "model check passed a shift model with defects"; exit 1; \
	fi
	@for defect in "library .*marinera_SS in" "model clocks .*core_clk 888" "model case analysis .*'scan_en': '0'" \
	    "model budgets .*scan_out" "model driving cell *kept" "clock hclk *not a clock" "held pins .*\['scan_en'\]" \
	    "scan chains arcs .*missing: \['scan_out\[3\]'\]"; do \
	  grep -q "^FAIL  $$defect" $(HANDOFF_WORK)/shift_bad/model.txt \
	    || { cat $(HANDOFF_WORK)/shift_bad/model.txt; echo "missed: $$defect"; exit 1; }; \
	done
	@echo "model check refused the shift model for its defects"

# The source constraints still source the sign-off tool's procedures, so written
# out as they stand they must be refused
handoff-sdc-fails: | $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/reports
	@if python3 scripts/handoff_views.py sdc --source $(SDC_FUNC) --written $(SDC_FUNC) --mode func --corner SS \
	      --run 0 --commit 0 --out $(BUILD_DIR)/reports/func_unresolved.sdc > $(BUILD_DIR)/logs/handoff_sdc_bad.log; then \
	  cat $(BUILD_DIR)/logs/handoff_sdc_bad.log; echo "hand-off constraints kept the sourced procedures"; exit 1; \
	fi
	@grep -q "^FAIL  stands alone .*source /opt/signoff/sdc.tcl" $(BUILD_DIR)/logs/handoff_sdc_bad.log \
	  || { cat $(BUILD_DIR)/logs/handoff_sdc_bad.log; echo "missed: the sourced procedures"; exit 1; }
	@echo "hand-off constraints refused the source that loads the procedures"

# A manifest of another commit and an emptied view must both be refused
handoff-manifest-fails: | $(BUILD_DIR)/logs
	@rm -rf $(BUILD_DIR)/manifest_case
	@mkdir -p $(BUILD_DIR)/manifest_case
	@echo "module marinera ();" > $(BUILD_DIR)/manifest_case/$(DESIGN).v
	@echo "VERSION 5.8 ;" > $(BUILD_DIR)/manifest_case/$(DESIGN).lef
	@python3 scripts/handoff_views.py manifest-write --dir $(BUILD_DIR)/manifest_case --views $(DESIGN).v $(DESIGN).lef \
	  --run 0 --commit 0000000000000000000000000000000000000000 > /dev/null
	@: > $(BUILD_DIR)/manifest_case/$(DESIGN).lef
	@if python3 scripts/handoff_views.py manifest-verify --dir $(BUILD_DIR)/manifest_case --views $(DESIGN).v $(DESIGN).lef \
	      > $(BUILD_DIR)/logs/manifest_bad.log; then \
	  cat $(BUILD_DIR)/logs/manifest_bad.log; echo "manifest check passed a bad manifest"; exit 1; \
	fi
	@for defect in "commit  *manifest 0000" "view $(DESIGN).lef *missing or empty"; do \
	  grep -q "^FAIL  $$defect" $(BUILD_DIR)/logs/manifest_bad.log \
	    || { cat $(BUILD_DIR)/logs/manifest_bad.log; echo "missed: $$defect"; exit 1; }; \
	done
	@echo "manifest check refused the other commit and the empty view"

# ============================================================================
# Lane pin order
# ============================================================================

check-lane-pins: $(BUILD_DIR)/7_detail_place.odb
	@mkdir -p $(BUILD_DIR)/reports
	python3 scripts/lane_pins.py write --def $(LANE_DEF) --out $(BUILD_DIR)/reports/lane_pins.txt
	python3 scripts/lane_pins.py check --view $(BUILD_DIR)/reports/lane_pins.txt

# Lanes 1 and 2 swapped and rx_clk3 among the request pins must both be
# refused
check-lane-pins-fails: | $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/reports
	@python3 scripts/lane_pins.py write --def tests/cases/lane_pins_bad.def --out $(BUILD_DIR)/reports/lane_pins_bad.txt
	@if python3 scripts/lane_pins.py check --view $(BUILD_DIR)/reports/lane_pins_bad.txt > $(BUILD_DIR)/logs/lane_pins_bad.log; then \
	  cat $(BUILD_DIR)/logs/lane_pins_bad.log; echo "lane pin check passed a bad order"; exit 1; \
	fi
	@for defect in "lane order" "rx_clk3 place"; do \
	  grep -q "^FAIL  $$defect" $(BUILD_DIR)/logs/lane_pins_bad.log \
	    || { cat $(BUILD_DIR)/logs/lane_pins_bad.log; echo "missed: $$defect"; exit 1; }; \
	done
	@echo "lane pin check refused the bad order for its defects"

# ============================================================================
# Abstract and lane pins against release 1.4
# ============================================================================

# The block keeps release 1.4's outside, so that the chip floorplan and
# abstract need no change: the abstract and the lane pin order are compared
# with release 1.4's views (make handoff of run 23, their tool comments
# removed) line by line, comments aside. Release 1.3's views are the same
# and stay in tests/cases/release13.
HANDOFF_REFERENCE ?= tests/cases/release14
HANDOFF_REF_WORK   = $(HANDOFF_WORK)/reference

# $(call compare_views,REFERENCE_DIR,VIEW_DIR): one line a view, fails on a
# difference. The abstracts are compared with their pins in name order,
# since a database read back from DEF lists the supply pins first.
define compare_views
status=0; \
  for view in $(DESIGN).lef lane_pins.txt; do \
    case $$view in \
      *.lef) python3 scripts/lef_order.py $(1)/$$view $(1)/$$view.plain || status=1; \
             python3 scripts/lef_order.py $(2)/$$view $(1)/$$view.view || status=1 ;; \
      *)     grep -v '^#' $(1)/$$view > $(1)/$$view.plain || status=1; \
             grep -v '^#' $(2)/$$view > $(1)/$$view.view || status=1 ;; \
    esac; \
    if [ -s $(1)/$$view.plain ] && diff $(1)/$$view.plain $(1)/$$view.view > $(1)/$$view.diff; then \
      echo "PASS  $$view equal to the reference's, $$(wc -l < $(1)/$$view.plain) lines"; \
    else \
      echo "FAIL  $$view differs from the reference's, $$(grep -c '^[<>]' $(1)/$$view.diff) lines"; \
      status=1; \
    fi; \
  done; exit $$status
endef

.PHONY: handoff-compare handoff-compare-fails
handoff-compare: | $(BUILD_DIR)/logs
	rm -rf $(HANDOFF_REF_WORK)
	mkdir -p $(HANDOFF_REF_WORK)
	gzip -dc $(HANDOFF_REFERENCE)/$(DESIGN).lef.gz > $(HANDOFF_REF_WORK)/$(DESIGN).lef
	cp $(HANDOFF_REFERENCE)/lane_pins.txt $(HANDOFF_REF_WORK)/lane_pins.txt
	@$(call compare_views,$(HANDOFF_REF_WORK),$(HANDOFF_DIR))

# The reference with one lane pin taken out of the abstract and two lane
# pins swapped, so this target passes only when both are refused
handoff-compare-fails: handoff-compare
	rm -rf $(HANDOFF_WORK)/compare_bad
	mkdir -p $(HANDOFF_WORK)/compare_bad
	python3 tests/cases/make_view_pin_removed.py --lef $(HANDOFF_REF_WORK)/$(DESIGN).lef --pin rx_clk2 \
	  --out $(HANDOFF_WORK)/compare_bad/$(DESIGN).lef
	sed '/^0 *0 /{h;d};/^0 *1 /{G}' $(HANDOFF_REF_WORK)/lane_pins.txt > $(HANDOFF_WORK)/compare_bad/lane_pins.txt
	@if ($(call compare_views,$(HANDOFF_REF_WORK),$(HANDOFF_WORK)/compare_bad)) > $(HANDOFF_WORK)/compare_bad.log; then \
	  cat $(HANDOFF_WORK)/compare_bad.log; echo "view comparison passed changed views"; exit 1; fi
	@grep -q "^FAIL  $(DESIGN).lef differs" $(HANDOFF_WORK)/compare_bad.log \
	  && grep -q "^FAIL  lane_pins.txt differs" $(HANDOFF_WORK)/compare_bad.log \
	  || { cat $(HANDOFF_WORK)/compare_bad.log; echo "missed: a changed view"; exit 1; }
	@echo "the view comparison refused an abstract without rx_clk2 and two lane pins swapped"
