# ============================================================================
# spares.mk    Spare cell need, spread and budgets
# ============================================================================

SPARE_PLAN ?= flow/spare_plan.txt
SPARE_WORK  ?= build/spare

# The real case is release 1.3's change: release 1.2's RTL (the commit
# before the change was folded in) against release 1.3's
SPARE_BEFORE ?= 082d2b5
SPARE_AFTER  ?= 8d1b1b4

# Synthesis may use the masters of the plan's spare types alone
SPARE_CELLS = $(shell awk '$$1 == "type" { print $$3 }' $(SPARE_PLAN))

SPARE_LEFS = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef
SPARE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SPARE_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PHONY: spare-need spare-need-fails spare-spread spare-spread-fails spare-budget spare-budget-fails

# ============================================================================
# Need of the real case
# ============================================================================

# The types are written out only when they change, so that a new mix or
# count does not synthesize again
$(SPARE_WORK)/cells.txt: $(SPARE_PLAN) FORCE
	@mkdir -p $(@D)
	@awk '$$1 == "type" { print $$2, $$3 }' $(SPARE_PLAN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call spare_side,SIDE,COMMIT): that commit's RTL, synthesized on the
# spare types alone
define spare_side
$(SPARE_WORK)/$(1)/synth/synth.v: $(SPARE_WORK)/cells.txt tools/synth.tcl $(SDC_FUNC) | $(BUILD_DIR)/logs
	rm -rf $(SPARE_WORK)/$(1)
	mkdir -p $(SPARE_WORK)/$(1)/synth
	git archive $(2) rtl design.json | tar -x -C $(SPARE_WORK)/$(1)
	python3 -c 'import json; print("\n".join("$(SPARE_WORK)/$(1)/" + name for name in json.load(open("$(SPARE_WORK)/$(1)/design.json"))["files"]))' \
	  > $(SPARE_WORK)/$(1)/synth/files.txt
	$$(call logged,spare_synth_$(1),SYNTH_ONLY_CELLS="$$(SPARE_CELLS)" $$(call run_synthesis,$(SPARE_WORK)/$(1)/synth,$(SPARE_WORK)/$(1)/synth/files.txt,$(SDC_FUNC)))
endef

$(eval $(call spare_side,before,$(SPARE_BEFORE)))
$(eval $(call spare_side,after,$(SPARE_AFTER)))

SPARE_NEED_INPUTS = $(SPARE_WORK)/cells.txt $(SPARE_WORK)/before/synth/synth.v $(SPARE_WORK)/after/synth/synth.v \
                    scripts/spare_need.py scripts/spare_plan.py scripts/eco_patch.py

# $(call spare_need,PLAN,REPORT,WORK)
spare_need = $(PINNED) python3 scripts/spare_need.py --old $(SPARE_WORK)/before/synth/synth.v \
               --new $(SPARE_WORK)/after/synth/synth.v --old-source "(RTL of $(SPARE_BEFORE))" \
               --new-source "(RTL of $(SPARE_AFTER))" --plan $(1) $(addprefix --lef ,$(SPARE_LEFS)) \
               $(addprefix --liberty ,$(SPARE_LIBS)) --scan-port 'scan_out*' --work $(3) --report $(2)

$(SPARE_WORK)/need.txt: $(SPARE_NEED_INPUTS)
	rm -rf $(SPARE_WORK)/patch_check
	mkdir -p $(SPARE_WORK)/patch_check
	$(call logged,spare_need,$(call spare_need,$(SPARE_PLAN),$@.new,$(SPARE_WORK)/patch_check))
	mv $@.new $@
	@sed -n '/^unit/,/^$$/p' $@

spare-need: $(SPARE_WORK)/need.txt

# A plan without the oai22 type must be refused, since the netlists above
# were built with it
spare-need-fails: $(SPARE_NEED_INPUTS) | $(BUILD_DIR)/logs
	@mkdir -p $(SPARE_WORK)/bad
	@sed -e '/^type *oai22 /d' -e 's/ oai22=[0-9]*//' $(SPARE_PLAN) > $(SPARE_WORK)/bad/plan_no_oai22.txt
	@rm -rf $(SPARE_WORK)/bad/patch_check && mkdir -p $(SPARE_WORK)/bad/patch_check
	@if $(call spare_need,$(SPARE_WORK)/bad/plan_no_oai22.txt,$(SPARE_WORK)/bad/need.txt,$(SPARE_WORK)/bad/patch_check) \
	      > $(BUILD_DIR)/logs/spare_need_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/logs/spare_need_bad.log; echo "spare_need.py passed a gate of no spare type"; exit 1; \
	fi
	@grep -q "^FAIL  gate .* is a OAI22x1_ASAP7_75t_L, which is no spare type" $(BUILD_DIR)/logs/spare_need_bad.log \
	  || { tail -20 $(BUILD_DIR)/logs/spare_need_bad.log; echo "missed: the oai22 gates"; exit 1; }
	@! grep "^FAIL" $(BUILD_DIR)/logs/spare_need_bad.log | grep -v "is a OAI22x1_ASAP7_75t_L, which is no spare type" \
	  || { echo "spare_need.py refused the plan for more than the oai22 gates"; exit 1; }
	@echo "spare_need.py refused the plan without oai22 for the gates of that type"

# ============================================================================
# Spread over the regions
# ============================================================================

# The units' places are read from the block's routed layout. The plan was
# derived from release 1.3's (run 21), whose units lie in the same regions.
SPARE_LAYOUT ?= $(BUILD_DIR)/final.def

# The top level's gates take their inputs from u_regs and the core reset, so
# their need is met near u_regs
SPARE_SERVE := top=u_regs

# $(call spare_spread,PLAN,REPORT)
spare_spread = python3 scripts/spare_spread.py --def $(SPARE_LAYOUT) $(addprefix --lef ,$(SPARE_LEFS)) --plan $(1) \
                 --need $(SPARE_WORK)/need.txt $(addprefix --serve ,$(SPARE_SERVE)) --report $(2)

$(SPARE_WORK)/spread.txt: $(SPARE_WORK)/need.txt $(SPARE_PLAN) $(SPARE_LAYOUT) scripts/spare_spread.py scripts/spare_plan.py
	$(PINNED) $(call spare_spread,$(SPARE_PLAN),$@.new) > /dev/null || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

spare-spread: $(SPARE_WORK)/spread.txt

# A plan with a single cluster in lane 2 must be refused for the need of
# that lane's channel request unit
spare-spread-fails: $(SPARE_WORK)/need.txt | $(BUILD_DIR)/logs
	@mkdir -p $(SPARE_WORK)/bad
	@sed 's/^\(region *lane2 *[a-z0-9_]*\) *[0-9]*/\1 1/' $(SPARE_PLAN) > $(SPARE_WORK)/bad/plan_lane2.txt
	@if $(call spare_spread,$(SPARE_WORK)/bad/plan_lane2.txt,$(SPARE_WORK)/bad/spread.txt) \
	      > $(BUILD_DIR)/logs/spare_spread_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/logs/spare_spread_bad.log; echo "spare_spread.py passed one cluster in lane 2"; exit 1; \
	fi
	@grep -q "^FAIL  g_channel\[2\].u_chreq needs" $(BUILD_DIR)/logs/spare_spread_bad.log \
	  || { cat $(BUILD_DIR)/logs/spare_spread_bad.log; echo "missed: lane 2"; exit 1; }
	@! grep "^FAIL" $(BUILD_DIR)/logs/spare_spread_bad.log | grep -v "^FAIL  g_channel\[2\].u_chreq needs" \
	  || { echo "spare_spread.py refused the plan for more than lane 2"; exit 1; }
	@echo "spare_spread.py refused the plan with one cluster in lane 2"

# ============================================================================
# Leakage and area
# ============================================================================

# Release 1.3's idle run drew 2.416 of 16.384 mW. Leakage adds to both
# runs, so the idle share stays within 15% while the spares leak less than
# (0.15 x 16.384 - 2.416) / 0.85 = 0.049 mW.
SPARE_LEAKAGE_MAX     := 0.049

# Release 1.3's routed layout filled 53.3% of the core, and the floorplan
# check accepts up to 54.0%
SPARE_UTILIZATION     := 53.3
SPARE_UTILIZATION_MAX := 54.0

# Delay figures: a spare drives a wire of up to the reach, 70 um at the
# platform's 0.173 fF/um, about the 11.52 fF point of the tables
SPARE_SLEW := 40
SPARE_LOAD := 11.52

# $(call spare_budget,PLAN,REPORT)
spare_budget = python3 scripts/spare_budget.py --plan $(1) $(addprefix --liberty ,$(SPARE_SS_LIBS)) \
                 $(addprefix --lef ,$(SPARE_LEFS)) --core-width $(CORE_WIDTH) --core-height $(CORE_HEIGHT) \
                 --utilization $(SPARE_UTILIZATION) --utilization-max $(SPARE_UTILIZATION_MAX) \
                 --leakage-max $(SPARE_LEAKAGE_MAX) --slew $(SPARE_SLEW) --load $(SPARE_LOAD) --report $(2)

$(SPARE_WORK)/budget.txt: $(SPARE_PLAN) scripts/spare_budget.py scripts/spare_plan.py
	@mkdir -p $(SPARE_WORK)
	$(PINNED) $(call spare_budget,$(SPARE_PLAN),$@.new) > /dev/null || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -5 $@

spare-budget: $(SPARE_WORK)/budget.txt

# The plan in SLVT, with four times its clusters, must be refused for its
# leakage and its area
spare-budget-fails: | $(BUILD_DIR)/logs
	@mkdir -p $(SPARE_WORK)/bad
	@sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(SPARE_PLAN) | awk '$$1 == "region" { $$4 *= 4 } { print }' \
	  > $(SPARE_WORK)/bad/plan_slvt.txt
	@if $(call spare_budget,$(SPARE_WORK)/bad/plan_slvt.txt,$(SPARE_WORK)/bad/budget.txt) \
	      > $(BUILD_DIR)/logs/spare_budget_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/logs/spare_budget_bad.log; echo "spare_budget.py passed the plan in SLVT"; exit 1; \
	fi
	@for defect in leakage utilization; do \
	  grep -q "^FAIL  $$defect " $(BUILD_DIR)/logs/spare_budget_bad.log \
	    || { cat $(BUILD_DIR)/logs/spare_budget_bad.log; echo "missed: $$defect"; exit 1; }; \
	done
	@echo "spare_budget.py refused the plan in SLVT for its leakage and utilization"

# ============================================================================
# Area of a metal-only change
# ============================================================================

METAL_PICTURE_WIDTH ?= 1400

# $(call metal_picture,BINDING,PNG)
metal_picture = python3 scripts/metal_picture.py --def $(ECO_BUILD)/final.def --start-def $(ECO_START)/final.def \
                  --binding $(1) --patch $(ECO_DIR)/metal_patch.tcl --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(addprefix --lef ,$(SPARE_LEFS)) --width $(METAL_PICTURE_WIDTH) --png $(2)

.PHONY: eco-area-picture eco-area-picture-fails

# Drawn from the ECO layout as it stands, so that a picture never starts
# the layout stage again. A missing input fails the script.
eco-area-picture:
	@mkdir -p $(ECO_DIR)
	$(call metal_picture,$(ECO_DIR)/binding.txt,$(ECO_DIR)/touched.png)
	$(if $(PICTURE_OUT),cp $(ECO_DIR)/touched.png $(PICTURE_OUT))

# A copy of the binding whose first spare the layout lacks must be refused
eco-area-picture-fails: | $(BUILD_DIR)/logs
	@mkdir -p $(ECO_DIR)/bad
	@awk '$$1 == "bind" && !renamed { $$2 = $$2 "9"; renamed = 1 } { print }' $(ECO_DIR)/binding.txt \
	  > $(ECO_DIR)/bad/binding_renamed.txt
	@if $(call metal_picture,$(ECO_DIR)/bad/binding_renamed.txt,$(ECO_DIR)/bad/touched.png) \
	      > $(BUILD_DIR)/logs/metal_picture_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/logs/metal_picture_bad.log; echo "metal_picture.py drew a spare that the layout lacks"; exit 1; \
	fi
	@grep -q "^metal_picture: bound spares missing from .*: $$(awk '$$1 == "bind" { print $$2; exit }' \
	      $(ECO_DIR)/bad/binding_renamed.txt)$$" $(BUILD_DIR)/logs/metal_picture_bad.log \
	  || { cat $(BUILD_DIR)/logs/metal_picture_bad.log; echo "missed: the renamed spare"; exit 1; }
	@echo "metal_picture.py refused the binding with a spare that the layout lacks"
