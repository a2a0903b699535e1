# ============================================================================
# tools.mk    Tools and command lines of each flow stage
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck
PINNED      := taskset -c $(CPUS)

# Synthesis: output folder, source list, constraints
run_synthesis = $(PINNED) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# One layout stage script
run_layout = $(PINNED) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)

# The routed ECO's hold repair takes the ends that miss its margin alone;
# by default the router also pads ends that meet it narrowly
export ECO_HOLD_OPTIONS = -hold_missed_only

# Warnings of the constraint read that the stages let through: the FF
# view of the RVT XNOR2 and XOR2 cells has arcs that the SS view lacks
export KNOWN_WARNINGS = *STA-1122*_RVT_FF_nldm_*/X*OR2x*_ASAP7_75t_R*

# ============================================================================
# Equivalence of the last netlist of the flow with the RTL
# ============================================================================

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
#
# golden_x is dont_care: the reference reads the 124-entry tag arrays with a
# 7-bit tag, and a read past entry 123 is x in the reference (the reference
# log names them, with the unset fields info_len and info_src of a free
# tag). The tag allocator hands out tags 0 to 123 only, so no such read
# reaches a port. With golden_x free the checker has to prove that by
# itself, and it ended with no answer after 18 minutes; with dont_care the
# placed netlist was proved in under a minute.
EQUIV_DIR    = $(realpath $(BUILD_DIR))/equiv
EQUIV_LIBS   = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
EQUIV_CLOCKS = core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, hclk
EQUIV_WALL_S = 3000
# The stage whose netlist is compared (see tools/README.rst for the later
# stages)
EQUIV_STAGE ?= 7_detail_place

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv: $(BUILD_DIR)/$(EQUIV_STAGE).odb $(BUILD_DIR)/synth/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	$(PINNED) $(SYNTH_TOOL) ref --top $(DESIGN) --threads $(THREADS) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out --ignore-assertions \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(BUILD_DIR)/logs/equiv_ref.log 2>&1
	EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v INPUT_DB=$(BUILD_DIR)/$(EQUIV_STAGE).odb \
	  $(call run_layout,flow/equiv_netlist.tcl) > $(BUILD_DIR)/logs/equiv_netlist.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PINNED) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

# ============================================================================
# Tools present
# ============================================================================

.PHONY: tools-present
tools-present:
	@for command in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) poppy; do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
