# ============================================================================
# Makefile    Synthesis, layout stages and checks of marinera
# ============================================================================

DESIGN    := marinera
BUILD_DIR := build/$(DESIGN)
ECO_DIR   := build/eco
ECO_BUILD := $(ECO_DIR)/$(DESIGN)
FLOW_DIR  := flow
SDC_FUNC  := constraints/func.sdc

SIGNOFF_SDC_DIR := /opt/signoff

export BUILD_DIR FLOW_DIR SDC_FUNC SIGNOFF_SDC_DIR

include flow/settings.mk
include tools/tools.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/spares.mk
include scripts/masks.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := all

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place detail_place cts scan_order repair groute route eco gds
.PHONY: early check-floorplan check-floorplan-fails clean-layout FORCE

all: gds

# ============================================================================
# Checkpoints
# ============================================================================

# A stage's .sum holds the hashes of its inputs and the values of its
# settings. It is rewritten only when they change, so a stage is redone on
# a change of content and never on a file date alone.
define stage_sum
$(BUILD_DIR)/$(1).sum: $(2) FORCE | $(BUILD_DIR)/logs
	@{ sha256sum $(2); printf '%s\n' $(foreach name,$(3),$(name)=$($(name))); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Runs one stage with its log and run time; the log tail shows on failure
define logged
@echo "$(1) ..."
@start=$$(date +%s); \
  $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee $(BUILD_DIR)/logs/$(1).time; \
  if [ $$status -ne 0 ]; then tail -30 $(BUILD_DIR)/logs/$(1).log; exit $$status; fi
endef

$(BUILD_DIR)/logs:
	mkdir -p $@

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

$(eval $(call stage_sum,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(SIGNOFF_SDC_DIR)/sdc.tcl,))

$(BUILD_DIR)/synth/synth.v: $(BUILD_DIR)/synth.sum
	rm -rf $(BUILD_DIR)/synth
	mkdir -p $(BUILD_DIR)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/synth/files.txt
	$(call logged,synth,$(call run_synthesis,$(BUILD_DIR)/synth,$(BUILD_DIR)/synth/files.txt,$(SDC_FUNC)))

synth: $(BUILD_DIR)/synth/synth.v

# ============================================================================
# Layout stages
# ============================================================================

LAYOUT_COMMON    := $(FLOW_DIR)/load.tcl $(SDC_FUNC) $(SIGNOFF_SDC_DIR)/sdc.tcl
FLOORPLAN_VARS   := CORE_WIDTH CORE_HEIGHT CORE_MARGIN SOUTH_BAND NORTH_BAND PAIR_CHANNEL PAIR_GAP \
                    LANE_SRAM_EAST LANE_SRAM_SOUTH LANE_REGION_HEIGHT MACRO_HALO ROW_MIN_WIDTH TAP_DISTANCE TAP_CELL \
                    PIN_LAYER_HOR PIN_LAYER_VER SIGNAL_LAYERS CLOCK_LAYERS
PDN_VARS         := STRAP_M5_PITCH STRAP_M6_PITCH STRAP_M7_PITCH MESH_M8_PITCH MESH_M9_PITCH MESH_WIDTH \
                    SRAM_M5_PITCH M8_RESISTANCE M9_RESISTANCE
SCAN_VARS        := SCAN_CORE_CHAINS SCAN_BUFFER
PLACE_VARS       := PLACE_DENSITY PORT_BUFFER SETUP_MARGIN
CTS_VARS         := CLOCK_MAX_FANOUT CLOCK_TRUNK_BUFFER CLOCK_NORTH_COLUMN_BUFFER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_LANE_ROOT_BUFFER CLOCK_LANE_TREE_ROOT_BUFFER \
                    CLOCK_LANE_BUFFERS CLOCK_WIRE_LAYER CLOCK_TAP_BUFFER CLOCK_REGION_BUFFER CLOCK_GATE_FANOUT CLOCK_LEAF_FLOPS CLOCK_STAND_IN_FLOPS CLOCK_PART_HEIGHT \
                    LANE_REGION_HEIGHT CLOCK_GATE_CELL CLOCK_LANE_GATE_CELL CLOCK_GATE_DEPTH \
                    CLOCK_LANE_GATE_DEPTH CLOCK_STAND_IN_BUFFER CLOCK_LANE_STAND_IN_BUFFER CLOCK_CLUSTER_SIZE \
                    CLOCK_CLUSTER_DIAMETER CLOCK_ROOT_TRIM_FANOUT CLOCK_PAD_BUFFER CLOCK_PAD_STEP \
                    SRAM_CLOCK_LEAD SRAM_CLOCK_REACH MACRO_HALO
SCAN_ORDER_VARS  := CLOCK_WIRE_LAYER SCAN_CORE_CHAINS SCAN_ORDER_TOLERANCE SCAN_CUT_REACH
REPAIR_VARS      := CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN
ROUTE_VARS       := ROUTE_LAYER_ADJUSTMENT SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN
FINAL_VARS       := FILL_CELLS SIGNAL_LAYERS

# $(call layout_stage,STAGE,SCRIPT,PREVIOUS,SETTINGS[,SOURCED])
define layout_stage
$(eval $(call stage_sum,$(1),$(BUILD_DIR)/$(3) $(FLOW_DIR)/$(2).tcl $(LAYOUT_COMMON)$(if $(5), $(5)),$(4) THREADS))
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).sum
	$$(call logged,$(1),INPUT_DB=$(BUILD_DIR)/$(3) NETLIST=$(BUILD_DIR)/synth/synth.v $$(call run_layout,$(FLOW_DIR)/$(2).tcl))
endef

# Pin places of the released abstract
PIN_PLACES := $(if $(PIN_REFERENCE),$(BUILD_DIR)/pin_places.txt)
export PIN_PLACES

$(BUILD_DIR)/pin_places.txt: $(PIN_REFERENCE) scripts/pin_places.py | $(BUILD_DIR)/logs
	python3 scripts/pin_places.py --lef $(PIN_REFERENCE) --out $@

$(eval $(call layout_stage,1_floorplan,floorplan,synth/synth.v,$(FLOORPLAN_VARS) PIN_REFERENCE,$(PIN_PLACES)))
$(eval $(call layout_stage,2_pdn,pdn,1_floorplan.odb,$(PDN_VARS)))
$(eval $(call layout_stage,3_scan_swap,scan_swap,2_pdn.odb,))
$(eval $(call layout_stage,4_global_place,global_place,3_scan_swap.odb,$(PLACE_VARS)))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,4_global_place.odb,$(SCAN_VARS)))
$(eval $(call layout_stage,6_place,place,5_scan_stitch.odb,$(PLACE_VARS) SLVT_SHARE_MAX,$(FLOW_DIR)/spares.tcl $(SPARE_PLAN)))
$(eval $(call layout_stage,7_detail_place,detail_place,6_place.odb,$(PLACE_VARS) SLVT_SHARE_MAX))
$(eval $(call layout_stage,8_cts,cts,7_detail_place.odb,$(CTS_VARS),$(FLOW_DIR)/clock_balance.tcl))
$(eval $(call layout_stage,9_scan_order,scan_order,8_cts.odb,$(SCAN_ORDER_VARS)))
$(eval $(call layout_stage,10_repair,repair,9_scan_order.odb,$(REPAIR_VARS)))
$(eval $(call layout_stage,11_groute,global_route,10_repair.odb,$(ROUTE_VARS)))
$(eval $(call layout_stage,12_route,detail_route,11_groute.odb,$(FINAL_VARS)))
$(eval $(call layout_stage,13_eco,eco,12_route.odb,$(FINAL_VARS) ECO_HOLD_MARGIN ECO_HOLD_OPTIONS ECO_SETUP_MARGIN SLEW_MARGIN CORE_PORT_INPUTS CORE_PORT_OUTPUTS CLOCK_PORT_PAD_MARGIN CLOCK_PAD_BUFFER CLOCK_PAD_STEP,$(FLOW_DIR)/clock_balance.tcl))

floorplan:    $(BUILD_DIR)/1_floorplan.odb
pdn:          $(BUILD_DIR)/2_pdn.odb
scan_swap:    $(BUILD_DIR)/3_scan_swap.odb
global_place: $(BUILD_DIR)/4_global_place.odb
scan_stitch:  $(BUILD_DIR)/5_scan_stitch.odb
place:        $(BUILD_DIR)/6_place.odb
detail_place: $(BUILD_DIR)/7_detail_place.odb
cts:          $(BUILD_DIR)/8_cts.odb
scan_order:   $(BUILD_DIR)/9_scan_order.odb
repair:       $(BUILD_DIR)/10_repair.odb
groute:       $(BUILD_DIR)/11_groute.odb
route:        $(BUILD_DIR)/12_route.odb
eco:          $(BUILD_DIR)/13_eco.odb

clean-layout:
	rm -f $(BUILD_DIR)/[1-9]_*.odb $(BUILD_DIR)/[1-9]_*.def $(BUILD_DIR)/[1-9]_*.sum
	rm -f $(BUILD_DIR)/1[0-3]_*.odb $(BUILD_DIR)/1[0-3]_*.def $(BUILD_DIR)/1[0-3]_*.sum
	rm -f $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds

# ============================================================================
# Final views
# ============================================================================

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/13_eco.odb ;

GDS_LEFS  := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(FLOW_DIR)/merge_gds.py
	$(call logged,14_gds,$(PINNED) klayout -zz -rd DEF_FILE=$(BUILD_DIR)/final.def -rd GDS_FILE=$@ \
	  -rd TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "LEF_FILES=$(GDS_LEFS)" -rd "CELL_GDS_FILES=$(GDS_CELLS)" \
	  -rd "ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)" -rd TOP_NAME=$(DESIGN) -r $(FLOW_DIR)/merge_gds.py)

gds: $(BUILD_DIR)/final.gds

# ============================================================================
# Functional ECO on a routed database
# ============================================================================

# An ECO names its patch (RTL, bench and model changes, applied to a copy in
# the build folder), its sign-off configuration and the routed layout it
# starts from:
#   make eco-layout ECO_PATCH_FILE=eco/NAME.patch ECO_SIGNOFF=signoff/NAME.toml ECO_START=build/marinera
# No ECO is part of the block's build or of CI.
ECO_PATCH_FILE ?=
ECO_START      ?= $(BUILD_DIR)
ECO_SRC        := $(ECO_DIR)/src
ECO_DESIGN     := $(ECO_DIR)/design.json
ECO_RTL_FILES   = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPIED     := $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv model/*.py model/*.m model/*.mk tests/cases/*.txt doc/*.rst)

.PHONY: eco-patch-named
eco-patch-named:
	@test -n "$(ECO_PATCH_FILE)" || { echo "eco: name the patch, ECO_PATCH_FILE=FILE"; exit 1; }
	@test -f "$(ECO_PATCH_FILE)" || { echo "eco: no patch $(ECO_PATCH_FILE)"; exit 1; }

$(eval $(call stage_sum,eco_src,$(ECO_PATCH_FILE) $(ECO_COPIED) design.json,))

$(BUILD_DIR)/eco_src.sum: eco-patch-named

$(ECO_DESIGN): $(BUILD_DIR)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model doc $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH_FILE)
	python3 scripts/eco_design.py --design design.json --prefix $(ECO_SRC) --out $@

$(ECO_RTL_FILES): $(ECO_DESIGN) ;

.PHONY: eco-src eco-synth eco-patch eco-layout eco-gds
eco-src: $(ECO_DESIGN)

# Synthesis of the patched RTL with the block's own script. A metal-only
# change (ECO_SPARES = 1) maps it onto the spare types alone.
ECO_SPARES ?= 1
ECO_ONLY_CELLS = $(if $(ECO_SPARES),$(SPARE_CELLS))

$(eval $(call stage_sum,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(if $(ECO_SPARES),$(SPARE_PLAN)),ECO_SPARES))

$(ECO_DIR)/synth/synth.v: $(BUILD_DIR)/eco_synth.sum
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_DIR)/synth/files.txt
	$(call logged,eco_synth,SYNTH_ONLY_CELLS="$(ECO_ONLY_CELLS)" $(call run_synthesis,$(ECO_DIR)/synth,$(ECO_DIR)/synth/files.txt,$(SDC_FUNC)))

eco-synth: $(ECO_DIR)/synth/synth.v

# The cones of the new netlist that the routed netlist lacks, checked
# exactly against the new netlist
ECO_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef
ECO_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

$(eval $(call stage_sum,eco_patch,$(ECO_DIR)/synth/synth.v $(ECO_START)/final.v $(ECO_START)/final.def scripts/eco_patch.py,))

$(ECO_DIR)/patch.tcl: $(BUILD_DIR)/eco_patch.sum
	rm -rf $(ECO_DIR)/patch_check
	mkdir -p $(ECO_DIR)/patch_check
	$(call logged,eco_patch,$(PINNED) python3 scripts/eco_patch.py --routed $(ECO_START)/final.v --def $(ECO_START)/final.def \
	  --new $(ECO_DIR)/synth/synth.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --scan-port 'scan_out*' --work $(ECO_DIR)/patch_check --tcl $@ --report $(ECO_DIR)/patch.txt)

eco-patch: $(ECO_DIR)/patch.tcl

# ============================================================================
# Metal-only ECO on the spares of the start layout
# ============================================================================

# The patch's gates and registers are bound to placed spares, and only the
# connections and wires in METAL_LAYERS change. The held wires of the
# scratch routing session are those within METAL_HOLD_MARGIN um of a
# changed net's cells.
export METAL_LAYERS      ?= M2-M4
export METAL_HOLD_MARGIN ?= 20

$(eval $(call stage_sum,eco_bind,$(ECO_DIR)/patch.tcl $(ECO_DIR)/synth/synth.v $(ECO_START)/final.v $(ECO_START)/final.def $(SPARE_PLAN) scripts/spare_bind.py scripts/spare_need.py scripts/spare_plan.py scripts/eco_patch.py,))

$(ECO_DIR)/binding.txt $(ECO_DIR)/metal_patch.tcl: $(BUILD_DIR)/eco_bind.sum
	$(call logged,eco_bind,python3 scripts/spare_bind.py --patch $(ECO_DIR)/patch.tcl --new $(ECO_DIR)/synth/synth.v --routed $(ECO_START)/final.v \
	  --def $(ECO_START)/final.def --plan $(SPARE_PLAN) $(addprefix --lef ,$(ECO_LEFS)) --binding $(ECO_DIR)/binding.txt \
	  --max-fanout $$(awk '$$1 == "set_max_fanout" { print $$2 }' $(SDC_FUNC)) \
	  --tcl $(ECO_DIR)/metal_patch.tcl --report $(ECO_DIR)/binding_report.txt)
	@sed -n '/^need/,/^nets/p' $(ECO_DIR)/binding_report.txt | grep -v '^bound'

.PHONY: eco-bind
eco-bind: $(ECO_DIR)/binding.txt

METAL_SCRIPTS := $(FLOW_DIR)/metal_connect.tcl $(FLOW_DIR)/metal_route.tcl $(FLOW_DIR)/metal_final.tcl scripts/splice_routes.py

# The scan order stage writes the chain list beside its database
$(BUILD_DIR)/reports/scan_order.txt: $(BUILD_DIR)/9_scan_order.odb ;

ifneq ($(ECO_SPARES),)

$(eval $(call stage_sum,eco_layout,$(ECO_START)/final.def $(ECO_START)/reports/scan_order.txt $(ECO_DIR)/metal_patch.tcl $(METAL_SCRIPTS) $(LAYOUT_COMMON),METAL_LAYERS METAL_HOLD_MARGIN THREADS))

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(BUILD_DIR)/eco_layout.sum
	mkdir -p $(ECO_BUILD)/reports
	$(call logged,eco_connect,BUILD_DIR=$(ECO_BUILD) INPUT_DEF=$(ECO_START)/final.def METAL_PATCH=$(ECO_DIR)/metal_patch.tcl \
	  PATCHED_DEF=$(ECO_BUILD)/patched.def $(call run_layout,$(FLOW_DIR)/metal_connect.tcl))
	$(call logged,eco_route,BUILD_DIR=$(ECO_BUILD) PATCHED_DEF=$(ECO_BUILD)/patched.def METAL_PATCH=$(ECO_DIR)/metal_patch.tcl \
	  ROUTED_DEF=$(ECO_BUILD)/scratch_routed.def $(call run_layout,$(FLOW_DIR)/metal_route.tcl))
	$(call logged,eco_splice,python3 scripts/splice_routes.py --patched $(ECO_BUILD)/patched.def \
	  --routed $(ECO_BUILD)/scratch_routed.def --patch $(ECO_DIR)/metal_patch.tcl --attach $(ECO_BUILD)/reports/metal_attach.txt \
	  --out $(ECO_BUILD)/spliced.def \
	  --report $(ECO_BUILD)/reports/splice.txt)
	$(call logged,eco_final,BUILD_DIR=$(ECO_BUILD) INPUT_DEF=$(ECO_BUILD)/spliced.def SCAN_ORDER_IN=$(ECO_START)/reports/scan_order.txt \
	  $(call run_layout,$(FLOW_DIR)/metal_final.tcl))

else

# The layout stage on the start database
$(eval $(call stage_sum,eco_layout,$(ECO_START)/final.odb $(ECO_DIR)/patch.tcl $(FLOW_DIR)/functional_eco.tcl $(LAYOUT_COMMON),$(FINAL_VARS) SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN THREADS))

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(BUILD_DIR)/eco_layout.sum
	mkdir -p $(ECO_BUILD)/reports
	$(call logged,eco_layout,BUILD_DIR=$(ECO_BUILD) INPUT_DB=$(ECO_START)/final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  SCAN_ORDER_IN=$(ECO_START)/reports/scan_order.txt $(call run_layout,$(FLOW_DIR)/functional_eco.tcl))

endif

eco-layout: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(FLOW_DIR)/merge_gds.py
	$(call logged,eco_gds,$(PINNED) klayout -zz -rd DEF_FILE=$(ECO_BUILD)/final.def -rd GDS_FILE=$@ \
	  -rd TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "LEF_FILES=$(GDS_LEFS)" -rd "CELL_GDS_FILES=$(GDS_CELLS)" \
	  -rd "ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)" -rd TOP_NAME=$(DESIGN) -r $(FLOW_DIR)/merge_gds.py)

eco-gds: $(ECO_BUILD)/final.gds

# ============================================================================
# Checks
# ============================================================================

PLACED_DEF := $(BUILD_DIR)/7_detail_place.def
ORDERED_DEF := $(BUILD_DIR)/10_repair.def

early: $(BUILD_DIR)/7_detail_place.odb
	$(PINNED) signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

CHECK_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef

FLOORPLAN_DEF ?= $(ORDERED_DEF)

check-floorplan: $(BUILD_DIR)/10_repair.odb
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --chains $(CHECK_CHAINS) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --report $(BUILD_DIR)/reports/check_floorplan.json \
	  --sources signoff/$(DESIGN).base.toml $(if $(wildcard signoff/pending),--pending signoff/pending)

# Release 1.1's power sources hold five VDD feed points north of the
# smaller die, so this target passes only when the check refuses them
.PHONY: check-feed-points-fails
check-feed-points-fails: $(BUILD_DIR)/10_repair.odb | $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/reports
	@if python3 scripts/check_floorplan.py --def $(ORDERED_DEF) --chains $(BUILD_DIR)/reports/scan_order.txt \
	      $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --report $(BUILD_DIR)/reports/check_feed_points_bad.json \
	      --sources tests/cases/release11_sources.toml > $(BUILD_DIR)/logs/check_feed_points_bad.log; then \
	  cat $(BUILD_DIR)/logs/check_feed_points_bad.log; echo "check_floorplan.py passed feed points off the die"; exit 1; \
	fi
	@grep -q "^FAIL *VDD feed points *95 of 100 " $(BUILD_DIR)/logs/check_feed_points_bad.log \
	  || { cat $(BUILD_DIR)/logs/check_feed_points_bad.log; echo "missed: five VDD feed points"; exit 1; }
	@! grep "^FAIL" $(BUILD_DIR)/logs/check_feed_points_bad.log | grep -v "^FAIL *VDD feed points " \
	  || { echo "check_floorplan.py refused release 1.1's sources for more than the VDD feed points"; exit 1; }
	@echo "check_floorplan.py refused release 1.1's power sources for five VDD feed points off the die"

# The tree stage still holds the chains as stitched by placement, whose
# flops of one clock leaf lie apart, so this target passes only when the
# check refuses them for that
.PHONY: check-scan-order-fails
check-scan-order-fails: $(BUILD_DIR)/8_cts.odb | $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/reports
	@if python3 scripts/check_floorplan.py --def $(BUILD_DIR)/8_cts.def --chains $(BUILD_DIR)/reports/scan_chains.txt \
	      $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --report $(BUILD_DIR)/reports/check_floorplan_stitched.json \
	      > $(BUILD_DIR)/logs/check_floorplan_stitched.log; then \
	  cat $(BUILD_DIR)/logs/check_floorplan_stitched.log; echo "check_floorplan.py passed chains stitched by placement"; exit 1; \
	fi
	@grep -q "^FAIL *chain [0-9]* leaves" $(BUILD_DIR)/logs/check_floorplan_stitched.log \
	  || { cat $(BUILD_DIR)/logs/check_floorplan_stitched.log; echo "missed: leaves apart"; exit 1; }
	@! grep "^FAIL" $(BUILD_DIR)/logs/check_floorplan_stitched.log | grep -v "^FAIL *chain [0-9]* \(leaves\|subtrees\)" \
	  || { echo "check_floorplan.py refused the tree stage for more than the chain order"; exit 1; }
	@echo "check_floorplan.py refused the chains stitched by placement for their leaf order"

# The scan order stage changes only what scan uses: every functional pin
# keeps its driver, and only each chain's own scan output cells move
.PHONY: check-scan-keep check-scan-keep-fails
check-scan-keep: $(BUILD_DIR)/9_scan_order.odb | $(BUILD_DIR)/logs
	python3 scripts/check_scan_keep.py --before $(BUILD_DIR)/8_cts.def --after $(BUILD_DIR)/9_scan_order.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef))

# A copy of the scan order with one chain's tail cut into functional
# logic, so this target passes only when the check refuses it for that
check-scan-keep-fails: $(BUILD_DIR)/9_scan_order.odb | $(BUILD_DIR)/logs
	@python3 scripts/scan_keep_bad.py --before $(BUILD_DIR)/8_cts.def --def $(BUILD_DIR)/9_scan_order.def \
	  --out $(BUILD_DIR)/scan_keep_bad.def
	@if python3 scripts/check_scan_keep.py --before $(BUILD_DIR)/8_cts.def --after $(BUILD_DIR)/scan_keep_bad.def \
	      $(foreach lef,$(CHECK_LEFS),--lef $(lef)) > $(BUILD_DIR)/logs/check_scan_keep_bad.log; then \
	  cat $(BUILD_DIR)/logs/check_scan_keep_bad.log; echo "check_scan_keep.py passed a functional pin moved"; exit 1; \
	fi
	@grep -q "^FAIL  functional pins: 1 changed driver" $(BUILD_DIR)/logs/check_scan_keep_bad.log \
	  || { cat $(BUILD_DIR)/logs/check_scan_keep_bad.log; echo "missed: the moved pin"; exit 1; }
	@! grep "^FAIL" $(BUILD_DIR)/logs/check_scan_keep_bad.log | grep -v "^FAIL  functional pins" \
	  || { echo "check_scan_keep.py refused the copy for more than the moved pin"; exit 1; }
	@echo "check_scan_keep.py refused the scan order with a functional pin moved"

# Hold buffers of a layout by the kind of path they mend
HOLD_DB ?= $(BUILD_DIR)/final.odb

.PHONY: hold-classes
hold-classes: | $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/reports
	INPUT_DB=$(HOLD_DB) HOLD_REPORT=$(BUILD_DIR)/reports/hold_classes_$(basename $(notdir $(HOLD_DB))).txt \
	  $(call run_layout,scripts/hold_classes.tcl) > $(BUILD_DIR)/logs/hold_classes.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/hold_classes.log; exit 1; }
	@head -3 $(BUILD_DIR)/reports/hold_classes_$(basename $(notdir $(HOLD_DB))).txt

# The bad layout must be refused for the defects it was made with, so this
# target passes only on that failure
check-floorplan-fails: | $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/reports
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	      --chains tests/cases/floorplan_bad_chains.txt $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	      --report $(BUILD_DIR)/reports/check_floorplan_bad.json > $(BUILD_DIR)/logs/check_floorplan_bad.log; then \
	  cat $(BUILD_DIR)/logs/check_floorplan_bad.log; echo "check_floorplan.py passed a bad layout"; exit 1; \
	fi
	@for defect in "bank 1 orientation" "lane order" "chain count" "SLVT share"; do \
	  grep -q "^FAIL *$$defect" $(BUILD_DIR)/logs/check_floorplan_bad.log \
	    || { cat $(BUILD_DIR)/logs/check_floorplan_bad.log; echo "missed: $$defect"; exit 1; }; \
	done
	@echo "check_floorplan.py refused the bad layout for its defects"

# Release 1.1's routed layout (run 18) fills 51.4% of its core, under the
# floor of 53.0%, so this target passes only when the check refuses that
# layout for its utilization alone. The extract keeps every cell, pin and
# connection of the layout, with the flow settings and chains of that run.
.PHONY: check-floorplan-floor-fails
check-floorplan-floor-fails: | $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/reports
	@gzip -dc tests/cases/release11_layout.def.gz > $(BUILD_DIR)/release11_layout.def
	@if python3 scripts/check_floorplan.py --def $(BUILD_DIR)/release11_layout.def \
	      --chains tests/cases/release11_chains.txt --settings tests/cases/release11_settings.mk \
	      $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --report $(BUILD_DIR)/reports/check_floorplan_release11.json \
	      > $(BUILD_DIR)/logs/check_floorplan_release11.log; then \
	  cat $(BUILD_DIR)/logs/check_floorplan_release11.log; echo "check_floorplan.py passed release 1.1's utilization"; exit 1; \
	fi
	@grep -q "^FAIL *utilization *51\.4% " $(BUILD_DIR)/logs/check_floorplan_release11.log \
	  || { cat $(BUILD_DIR)/logs/check_floorplan_release11.log; echo "missed: utilization 51.4%"; exit 1; }
	@! grep "^FAIL" $(BUILD_DIR)/logs/check_floorplan_release11.log | grep -v "^FAIL *utilization " \
	  || { echo "check_floorplan.py refused release 1.1's layout for more than its utilization"; exit 1; }
	@echo "check_floorplan.py refused release 1.1's layout for its utilization of 51.4%"

# Clock figures of the latest tree at SS and FF, from the arrivals that the
# router's timer gives
CLOCK_DB ?= $(lastword $(wildcard $(BUILD_DIR)/10_repair.odb $(BUILD_DIR)/final.odb))
CLOCK_OUT ?= $(BUILD_DIR)

.PHONY: clock-report clock-report-fails
clock-report: | $(BUILD_DIR)/logs
	@test -n "$(CLOCK_DB)" || { echo "clock report: no clock tree built yet"; exit 1; }
	@mkdir -p $(CLOCK_OUT)/reports $(CLOCK_OUT)/logs
	@for corner in SS FF; do \
	  INPUT_DB=$(CLOCK_DB) CORNER=$$corner CLOCK_RAW=$(CLOCK_OUT)/reports/clock_$$corner.txt \
	    $(call run_layout,scripts/clock_report.tcl) > $(CLOCK_OUT)/logs/clock_report_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_OUT)/logs/clock_report_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_report.py --report SS $(CLOCK_OUT)/reports/clock_SS.txt \
	  --report FF $(CLOCK_OUT)/reports/clock_FF.txt --json $(CLOCK_OUT)/reports/clock_report.json

# The bad reports must be refused for the lane 2 spread at SS and the
# unparsable FF line, so this target passes only on that failure
clock-report-fails: | $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/reports
	@if python3 scripts/clock_report.py --report SS tests/cases/clock_bad_SS.txt --report FF tests/cases/clock_bad_FF.txt \
	      --json $(BUILD_DIR)/reports/clock_report_bad.json > $(BUILD_DIR)/logs/clock_report_bad.log; then \
	  cat $(BUILD_DIR)/logs/clock_report_bad.log; echo "clock_report.py passed bad reports"; exit 1; \
	fi
	@for defect in "SS  rx_clk2 spread" "FF  .*unparsable line"; do \
	  grep -q "^FAIL  $$defect" $(BUILD_DIR)/logs/clock_report_bad.log \
	    || { cat $(BUILD_DIR)/logs/clock_report_bad.log; echo "missed: $$defect"; exit 1; }; \
	done
	@echo "clock_report.py refused the bad reports for their defects"

# ============================================================================
# Pictures
# ============================================================================

PICTURE_LAYOUT ?= $(BUILD_DIR)

.PHONY: picture eco-picture
picture: $(PICTURE_LAYOUT)/final.def
	PICTURE_DEF=$(PICTURE_LAYOUT)/final.def PICTURE_PNG=$(abspath $(BUILD_DIR))/picture.png PICTURE_WIDTH=560 \
	  PICTURE_MARGIN=6 PICTURE_AREA=$(BUILD_DIR)/picture_area.txt QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
	python3 scripts/mark_picture.py --png $(BUILD_DIR)/picture.png --def $(PICTURE_LAYOUT)/final.def \
	  --area $$(cat $(BUILD_DIR)/picture_area.txt) --out doc/images/routed.png

# Cells added (red) and removed (blue) by an ECO, over the die and macros
eco-picture: $(ECO_BUILD)/final.def
	python3 scripts/eco_picture.py --def $(ECO_BUILD)/final.def --start-def $(ECO_START)/final.def \
	  --report $(ECO_BUILD)/reports/functional_eco.txt --lef $(LEF_DIR)/fakeram_256x128.lef \
	  --lef $(LEF_DIR)/fakeregfile_64x64.lef --png $(ECO_DIR)/eco_cells.png

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci
CI_STEPS := sim-extra sim-tag-counts sim-cases sim-random-start clock-activity sim-fails model-vectors detail_place equiv early \
            check-floorplan check-floorplan-fails check-floorplan-floor-fails check-feed-points-fails check-scan-order-fails check-scan-keep check-scan-keep-fails \
            check-lane-pins check-lane-pins-fails check-spares-placed \
            handoff-sdc-fails handoff-manifest-fails

# The spares are judged on the placed layout, where they are made
.PHONY: check-spares-placed
check-spares-placed: $(BUILD_DIR)/7_detail_place.odb
	$(MAKE) check-spares check-spares-fails CHECK_DEF=$(PLACED_DEF)

# Every step runs even after one fails, so that a run reports all of them
ci:
	@$(MAKE) tools-present
	@mkdir -p build
	@status=0; \
	  $(PINNED) signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage || status=1; \
	  for step in $(CI_STEPS); do \
	    if $(MAKE) $$step; then echo "ci: PASS  $$step"; else echo "ci: FAIL  $$step"; status=1; fi; \
	  done; \
	  exit $$status

# What an ECO is held to before its layout: the patch applies, the patched
# copy passes sign-off's design and bench checks and the extra bench runs,
# and its reference model passes its selftest and refuses its broken rules
.PHONY: eco-check
eco-check: $(ECO_DESIGN)
	$(PINNED) signoff run $(ECO_SIGNOFF) --only design,bench --out build/signoff/eco_check
	$(MAKE) sim-extra SIM_DESIGN=$(ECO_DESIGN) SIM_SIGNOFF=$(ECO_SIGNOFF) SIM_BUILD=build/sim_eco
	$(MAKE) -C $(ECO_SRC) -f model/model.mk model-vectors BUILD=$(abspath $(ECO_DIR))/model_build

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of the routed block and the project's own checks on
# it. Both run to the end, and either failing fails the target.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   := build/signoff/$(DESIGN)
OWN_DIR       := build/own_checks
OWN_CHECKS    := scan-flush xcheck xcheck-netlist clock-report check-floorplan check-scan-keep check-spares power-ratio

# An ECO has no scan order stage, so its chains are judged by the floorplan
# check's leaf order and by the flush alone. Its sign-off configuration is
# written for each ECO, with the [frozen] table of its start layout, and
# the spares that a metal-only change takes are judged there.
ECO_SIGNOFF     ?=
ECO_SIGNOFF_OUT  = build/signoff/$(basename $(notdir $(ECO_SIGNOFF)))
ECO_OWN_DIR     := build/own_checks_eco
ECO_OWN_CHECKS  := scan-flush xcheck xcheck-netlist clock-report check-floorplan power-ratio \
                   $(if $(ECO_SPARES),check-spares check-spares-binding-fails mask-diff)

.PHONY: signoff own-checks own-checks-eco
signoff: gds
	@status=0; \
	  signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) own-checks || status=1; \
	  exit $$status

# The sign-off of an ECO and the own checks on its layout
.PHONY: signoff-eco
signoff-eco: eco-gds
	@test -n "$(ECO_SIGNOFF)" || { echo "eco: name the sign-off configuration, ECO_SIGNOFF=FILE"; exit 1; }
	@status=0; \
	  signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) own-checks-eco || status=1; \
	  exit $$status

own-checks: $(BUILD_DIR)/final.def
	@mkdir -p $(OWN_DIR)
	@status=0; \
	  for check in $(OWN_CHECKS); do \
	    if $(MAKE) $$check CHECK_DEF=$(BUILD_DIR)/final.def VERIF_DIR=$(OWN_DIR) FLOORPLAN_DEF=$(BUILD_DIR)/final.def \
	         CLOCK_DB=$(BUILD_DIR)/final.odb \
	         $(if $(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef),CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef) \
	         > $(OWN_DIR)/$$check.log 2>&1; then \
	      echo "PASS  $$check"; \
	    else \
	      echo "FAIL  $$check, see $(OWN_DIR)/$$check.log"; status=1; \
	    fi; \
	  done | tee $(OWN_DIR)/summary.txt; \
	  ! grep -q '^FAIL' $(OWN_DIR)/summary.txt

own-checks-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_DESIGN) $(if $(ECO_SPARES),$(ECO_DIR)/binding.txt)
	@mkdir -p $(ECO_OWN_DIR)
	@status=0; \
	  for check in $(ECO_OWN_CHECKS); do \
	    if $(MAKE) $$check CHECK_DEF=$(ECO_BUILD)/final.def CHECK_CHAINS=$(ECO_BUILD)/reports/scan_order.txt \
	         VERIF_DIR=$(ECO_OWN_DIR) FLOORPLAN_DEF=$(ECO_BUILD)/final.def CLOCK_DB=$(ECO_BUILD)/final.odb \
	         CLOCK_OUT=$(ECO_BUILD) SIM_DESIGN=$(ECO_DESIGN) SIM_SIGNOFF=$(ECO_SIGNOFF) \
	         XCHECK_RTL="$(ECO_RTL_FILES)" SPARE_BINDING=$(ECO_DIR)/binding.txt \
	         MASK_BEFORE=$(ECO_START)/final.gds MASK_AFTER=$(ECO_BUILD)/final.gds MASK_REPORT=$(ECO_OWN_DIR)/masks.txt \
	         $(if $(wildcard $(ECO_SIGNOFF_OUT)/parasitics/SS.spef),CHECK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef) \
	         > $(ECO_OWN_DIR)/$$check.log 2>&1; then \
	      echo "PASS  $$check"; \
	    else \
	      echo "FAIL  $$check, see $(ECO_OWN_DIR)/$$check.log"; status=1; \
	    fi; \
	  done | tee $(ECO_OWN_DIR)/summary.txt; \
	  ! grep -q '^FAIL' $(ECO_OWN_DIR)/summary.txt

# The Murphi models and their fault versions on the patched copy
.PHONY: eco-model
eco-model: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_SRC) -f model/model.mk model model-faults BUILD=$(abspath $(ECO_DIR))/model_build
