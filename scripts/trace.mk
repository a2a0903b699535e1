# ============================================================================
# trace.mk    Traces of SLVT cells and hold buffers across releases
# ============================================================================

# Build folders of earlier releases, each made at its release commit and
# read only here: run 17 (b5b3223), run 18 (ab567cf), run 20 (4666bdd) and
# run 21 (082d2b5, with its ECO under eco/)
RELEASES      ?= build/releases
REL_1_1_RUN17 := $(RELEASES)/rel11build/marinera
REL_1_1       := $(RELEASES)/rel18build/marinera
REL_1_2       := $(RELEASES)/rel20build/marinera
REL_1_3       := $(RELEASES)/rel21build/eco/marinera
SPEF_1_2      := $(RELEASES)/rel20build/signoff/marinera/parasitics/FF.spef
SPEF_1_3      := $(RELEASES)/rel21build/signoff/marinera_eco/parasitics/FF.spef
TRACE_DIR     := build/trace

$(TRACE_DIR):
	mkdir -p $@

# ============================================================================
# Threshold flavours and hold buffers by stage, from the stage DEF files
# ============================================================================

.PHONY: trace-vt trace-hold-stages
trace-vt: | $(TRACE_DIR)
	$(foreach release,1_1_RUN17 1_1 1_2, \
	  python3 scripts/vt_by_stage.py --build $(REL_$(release)) --json $(TRACE_DIR)/vt_$(release).json \
	    --origins $(TRACE_DIR)/slvt_origin_$(release).txt || exit 1;)
	python3 scripts/vt_by_stage.py --build $(RELEASES)/rel21build/marinera --extra 1.3=$(REL_1_3)/final.def

trace-hold-stages: | $(TRACE_DIR)
	$(foreach release,1_1 1_2, \
	  python3 scripts/hold_by_stage.py --build $(REL_$(release)) --map $(TRACE_DIR)/hold_stage_$(release).txt || exit 1; \
	  python3 scripts/hold_class_stage.py --def $(REL_$(release))/final.def \
	    --classes $(REL_$(release))/reports/hold_classes_final.txt --stages $(TRACE_DIR)/hold_stage_$(release).txt \
	    --match "bank SRAM=^SRAM input fakeram_256x128$$" --match "u_splitter=u_splitter D" \
	    --match "scan hops=^scan hop" --match "lane SRAM=fakeregfile" || exit 1;)

# ============================================================================
# Hold path at FF
# ============================================================================

TRACE_FROM ?= g_channel[0].u_scoreboard.free_id[0]$$_DFFE_PP_/CLK
TRACE_TO   ?= g_channel[0].u_chreq.creq_id[0]$$_DFF_P_/D

.PHONY: trace-hold-path
trace-hold-path: | $(TRACE_DIR)
	INPUT_DB=$(REL_1_2)/final.odb SPEF=$(SPEF_1_2) TRACE_REPORT=$(TRACE_DIR)/hold_path_1_2.txt \
	  TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' \
	  $(call run_layout,scripts/hold_path_trace.tcl) > $(TRACE_DIR)/hold_path_1_2.log 2>&1
	INPUT_DB=$(REL_1_3)/final.odb SPEF=$(SPEF_1_3) TRACE_REPORT=$(TRACE_DIR)/hold_path_1_3.txt \
	  TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' \
	  $(call run_layout,scripts/hold_path_trace.tcl) > $(TRACE_DIR)/hold_path_1_3.log 2>&1

# ============================================================================
# SLVT cells and their paths at SS
# ============================================================================

SPEF_SS_1_1 := $(RELEASES)/rel18build/signoff/marinera/parasitics/SS.spef
SPEF_SS_1_2 := $(RELEASES)/rel20build/signoff/marinera/parasitics/SS.spef

.PHONY: trace-slvt-paths
trace-slvt-paths: | $(TRACE_DIR)
	INPUT_DB=$(REL_1_1)/final.odb PARASITICS=spef SPEF=$(SPEF_SS_1_1) SWAP_TO=L SLVT_REPORT=$(TRACE_DIR)/slvt_paths_1_1.txt \
	  $(call run_layout,scripts/slvt_paths.tcl) > $(TRACE_DIR)/slvt_paths_1_1.log 2>&1
	INPUT_DB=$(REL_1_2)/final.odb PARASITICS=spef SPEF=$(SPEF_SS_1_2) SWAP_TO=L SLVT_REPORT=$(TRACE_DIR)/slvt_paths_1_2.txt \
	  $(call run_layout,scripts/slvt_paths.tcl) > $(TRACE_DIR)/slvt_paths_1_2.log 2>&1

# ============================================================================
# Setup paths of a stage on its own wires
# ============================================================================

PATHS_GROUPS ?= u_splitter.g_stage*channel_value*/D,u_tag_table.complete_valid*/D,u_tag_table.tag_free*/D

.PHONY: trace-stage-paths
trace-stage-paths: | $(TRACE_DIR)
	$(foreach release,1_1 1_2,$(foreach stage,10_repair 11_groute, \
	  INPUT_DB=$(REL_$(release))/$(stage).odb PARASITICS=groute PATHS_GROUPS='$(PATHS_GROUPS)' \
	  PATHS_REPORT=$(TRACE_DIR)/paths_$(release)_$(stage).txt \
	  $(call run_layout,scripts/stage_paths.tcl) > $(TRACE_DIR)/paths_$(release)_$(stage).log 2>&1 || exit 1;))

# ============================================================================
# Hold paths behind the hold buffers at FF
# ============================================================================

SPEF_FF_1_1 := $(RELEASES)/rel18build/signoff/marinera/parasitics/FF.spef
SPEF_FF_1_2 := $(SPEF_1_2)

.PHONY: trace-hold-chains
trace-hold-chains: | $(TRACE_DIR)
	INPUT_DB=$(REL_1_1)/final.odb SPEF=$(SPEF_FF_1_1) HOLD_STAGES=$(TRACE_DIR)/hold_stage_1_1.txt \
	  HOLD_REPORT=$(TRACE_DIR)/hold_chains_1_1.txt \
	  $(call run_layout,scripts/hold_chain_paths.tcl) > $(TRACE_DIR)/hold_chains_1_1.log 2>&1
	INPUT_DB=$(REL_1_2)/final.odb SPEF=$(SPEF_1_2) HOLD_STAGES=$(TRACE_DIR)/hold_stage_1_2.txt \
	  HOLD_REPORT=$(TRACE_DIR)/hold_chains_1_2.txt \
	  $(call run_layout,scripts/hold_chain_paths.tcl) > $(TRACE_DIR)/hold_chains_1_2.log 2>&1

# ============================================================================
# Bank SRAM clocks against their launching registers at FF
# ============================================================================

.PHONY: trace-sram-clocks
trace-sram-clocks: | $(TRACE_DIR)
	$(foreach release,1_1 1_2, \
	  INPUT_DB=$(REL_$(release))/8_cts.odb CORNER=FF PARASITICS=placement SRAM_REPORT=$(TRACE_DIR)/sram_$(release)_8_cts.txt \
	    $(call run_layout,scripts/sram_clock_trace.tcl) > $(TRACE_DIR)/sram_$(release)_8_cts.log 2>&1 || exit 1; \
	  INPUT_DB=$(REL_$(release))/12_route.odb CORNER=FF PARASITICS=extract SRAM_REPORT=$(TRACE_DIR)/sram_$(release)_12_route.txt \
	    $(call run_layout,scripts/sram_clock_trace.tcl) > $(TRACE_DIR)/sram_$(release)_12_route.log 2>&1 || exit 1; \
	  INPUT_DB=$(REL_$(release))/final.odb CORNER=FF PARASITICS=spef SPEF=$(SPEF_FF_$(release)) \
	    SRAM_REPORT=$(TRACE_DIR)/sram_$(release)_final.txt \
	    $(call run_layout,scripts/sram_clock_trace.tcl) > $(TRACE_DIR)/sram_$(release)_final.log 2>&1 || exit 1;)

# ============================================================================
# Clock arrival of the splitter and tag table registers at SS
# ============================================================================

CLOCK_GROUPS ?= u_splitter.g_buffer*entry_addr*,u_splitter.g_stage*channel_value*,u_splitter.buffer_read_ptr*,u_tag_table.arrival_tag*,u_tag_table.complete_valid*

.PHONY: trace-clock-groups
trace-clock-groups: | $(TRACE_DIR)
	$(foreach release,1_1 1_2, \
	  INPUT_DB=$(REL_$(release))/10_repair.odb CORNER=SS PARASITICS=placement CLOCK_GROUPS='$(CLOCK_GROUPS)' \
	    CLOCK_REPORT=$(TRACE_DIR)/clocks_$(release)_10_repair.txt \
	    $(call run_layout,scripts/clock_groups.tcl) > $(TRACE_DIR)/clocks_$(release)_10_repair.log 2>&1 || exit 1; \
	  INPUT_DB=$(REL_$(release))/final.odb CORNER=SS PARASITICS=spef SPEF=$(SPEF_SS_$(release)) CLOCK_GROUPS='$(CLOCK_GROUPS)' \
	    CLOCK_REPORT=$(TRACE_DIR)/clocks_$(release)_final.txt \
	    $(call run_layout,scripts/clock_groups.tcl) > $(TRACE_DIR)/clocks_$(release)_final.log 2>&1 || exit 1;)

# Hold at the bank SRAM inputs before the ECO, at both corners
SRAM_CORNERS ?= FF SS
.PHONY: trace-sram-before-eco
trace-sram-before-eco: | $(TRACE_DIR)
	$(foreach release,1_1 1_2,$(foreach corner,$(SRAM_CORNERS), \
	  INPUT_DB=$(REL_$(release))/12_route.odb CORNER=$(corner) PARASITICS=extract \
	    SRAM_REPORT=$(TRACE_DIR)/sram_$(release)_12_route_$(corner).txt PIN_DUMP=$(TRACE_DIR)/sram_pins_$(release)_$(corner).txt \
	    $(call run_layout,scripts/sram_clock_trace.tcl) > $(TRACE_DIR)/sram_$(release)_12_route_$(corner).log 2>&1 || exit 1;))

# The splitter's request buffer against the mean core_clk arrival
SPLITTER_GROUPS ?= u_splitter.g_buffer*entry_addr*,u_splitter.g_buffer*entry_len*,u_splitter.g_queue*addr_value*

.PHONY: trace-splitter-clocks
trace-splitter-clocks: | $(TRACE_DIR)
	$(foreach release,1_1 1_2, \
	  INPUT_DB=$(REL_$(release))/8_cts.odb CORNER=FF PARASITICS=placement CLOCK_GROUPS='$(SPLITTER_GROUPS)' \
	    CLOCK_REPORT=$(TRACE_DIR)/splitter_$(release)_8_cts.txt \
	    $(call run_layout,scripts/clock_groups.tcl) > $(TRACE_DIR)/splitter_$(release)_8_cts.log 2>&1 || exit 1; \
	  INPUT_DB=$(REL_$(release))/final.odb CORNER=FF PARASITICS=spef SPEF=$(SPEF_FF_$(release)) CLOCK_GROUPS='$(SPLITTER_GROUPS)' \
	    CLOCK_REPORT=$(TRACE_DIR)/splitter_$(release)_final.txt \
	    $(call run_layout,scripts/clock_groups.tcl) > $(TRACE_DIR)/splitter_$(release)_final.log 2>&1 || exit 1;)

# What-if: bank SRAM clock buffers of another cell, release 1.2 before the ECO
SRAM_CLOCK_CELLS ?= BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL

.PHONY: trace-sram-whatif
trace-sram-whatif: | $(TRACE_DIR)
	$(foreach cell,$(SRAM_CLOCK_CELLS), \
	  INPUT_DB=$(REL_1_2)/12_route.odb CORNER=FF PARASITICS=extract SRAM_CLOCK_CELL=$(cell) \
	    SRAM_REPORT=$(TRACE_DIR)/sram_whatif_$(cell).txt PIN_DUMP=$(TRACE_DIR)/sram_pins_whatif_$(cell).txt \
	    $(call run_layout,scripts/sram_clock_trace.tcl) > $(TRACE_DIR)/sram_whatif_$(cell).log 2>&1 || exit 1;)

# ============================================================================
# Trials of the later stages on the release 1.2 databases
# ============================================================================

TRIALS_DIR := build/trials

# $(call trial_stage,TRIAL,SCRIPT,INPUT,SETTINGS): one flow stage of a trial
define trial_stage
	mkdir -p $(TRIALS_DIR)/$(1)
	BUILD_DIR=$(TRIALS_DIR)/$(1) INPUT_DB=$(3) TRIAL_STAGE=$(FLOW_DIR)/$(2).tcl $(4) \
	  $(call run_layout,scripts/stage_trial.tcl) > $(TRIALS_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(TRIALS_DIR)/$(1)/$(2).log; exit 1; }
endef

# $(call trial_from_groute,TRIAL,SETTINGS OF THE GLOBAL ROUTE STAGE)
define trial_from_groute
	$(call trial_stage,$(1),global_route,$(REL_1_2)/10_repair.odb,$(2))
	$(call trial_stage,$(1),detail_route,$(TRIALS_DIR)/$(1)/11_groute.odb,)
	$(call trial_stage,$(1),eco,$(TRIALS_DIR)/$(1)/12_route.odb,)
endef

# The trial's name and the settings of its changed stage come from the
# command line, e.g. TRIAL=groute_margin TRIAL_SETTINGS="SETUP_MARGIN=-1"
TRIAL          ?= base
TRIAL_SETTINGS ?=

.PHONY: trial-groute trial-eco trial-cts trial-cts-bank-main trial-report
trial-groute:
	$(call trial_from_groute,$(TRIAL),$(TRIAL_SETTINGS))

trial-eco:
	$(call trial_stage,$(TRIAL),eco,$(REL_1_2)/12_route.odb,$(TRIAL_SETTINGS))

# The bank controller's unit gate copies in the north band stay on the main
# column of their channel, as in release 1.1, so that the bank slice
# registers keep their lead behind the bank SRAM clocks. Trial only: the
# tree stage script is copied with the one line changed.
BANK_TRIAL := $(TRIALS_DIR)/cts_bank_main
trial-cts-bank-main:
	mkdir -p $(BANK_TRIAL)
	printf '%s\n' 'proc trial_band {gate band} {' \
	  '  expr {[string match u_bank_ctrl.* [$$gate getName]] && $$band == 2 ? 1 : $$band}' '}' > $(BANK_TRIAL)/cts.tcl
	sed 's/\[column_net $$column $$band\]$$/[column_net $$column [trial_band $$gate $$band]]/' $(FLOW_DIR)/cts.tcl >> $(BANK_TRIAL)/cts.tcl
	test "$$(grep -c 'trial_band $$gate' $(BANK_TRIAL)/cts.tcl)" = 1 || { echo "cts trial: the line to change was not found"; exit 1; }
	BUILD_DIR=$(BANK_TRIAL) INPUT_DB=$(REL_1_2)/7_detail_place.odb TRIAL_STAGE=$(BANK_TRIAL)/cts.tcl \
	  $(call run_layout,scripts/stage_trial.tcl) > $(BANK_TRIAL)/cts.log 2>&1 || { tail -20 $(BANK_TRIAL)/cts.log; exit 1; }
	$(call trial_stage,cts_bank_main,scan_order,$(BANK_TRIAL)/8_cts.odb,)
	$(call trial_stage,cts_bank_main,repair,$(BANK_TRIAL)/9_scan_order.odb,)
	$(call trial_stage,cts_bank_main,global_route,$(BANK_TRIAL)/10_repair.odb,)
	$(call trial_stage,cts_bank_main,detail_route,$(BANK_TRIAL)/11_groute.odb,)
	$(call trial_stage,cts_bank_main,eco,$(BANK_TRIAL)/12_route.odb,)

# The tree stage and all after it, with the settings of TRIAL_SETTINGS on
# the tree stage
trial-cts:
	$(call trial_stage,$(TRIAL),cts,$(REL_1_2)/7_detail_place.odb,$(TRIAL_SETTINGS))
	$(call trial_stage,$(TRIAL),scan_order,$(TRIALS_DIR)/$(TRIAL)/8_cts.odb,)
	$(call trial_stage,$(TRIAL),repair,$(TRIALS_DIR)/$(TRIAL)/9_scan_order.odb,)
	$(call trial_stage,$(TRIAL),global_route,$(TRIALS_DIR)/$(TRIAL)/10_repair.odb,)
	$(call trial_stage,$(TRIAL),detail_route,$(TRIALS_DIR)/$(TRIAL)/11_groute.odb,)
	$(call trial_stage,$(TRIAL),eco,$(TRIALS_DIR)/$(TRIAL)/12_route.odb,)

# SLVT cells and hold buffer classes of a trial's routed block
trial-report:
	python3 scripts/vt_by_stage.py --extra final=$(TRIALS_DIR)/$(TRIAL)/final.def > $(TRIALS_DIR)/$(TRIAL)/vt.txt
	INPUT_DB=$(TRIALS_DIR)/$(TRIAL)/final.odb HOLD_REPORT=$(TRIALS_DIR)/$(TRIAL)/hold_classes.txt \
	  $(call run_layout,scripts/hold_classes.tcl) > $(TRIALS_DIR)/$(TRIAL)/hold_classes.log 2>&1 \
	  || { tail -20 $(TRIALS_DIR)/$(TRIAL)/hold_classes.log; exit 1; }
	cat $(TRIALS_DIR)/$(TRIAL)/vt.txt
	head -12 $(TRIALS_DIR)/$(TRIAL)/hold_classes.txt

# What-if: the inverter on the worst hold path of release 1.3 in LVT, as in
# release 1.1
TRACE_SWAP_CELLS ?= _057494_ INVx1_ASAP7_75t_L

.PHONY: trace-hold-path-swap
trace-hold-path-swap: | $(TRACE_DIR)
	INPUT_DB=$(REL_1_3)/final.odb SPEF=$(SPEF_1_3) TRACE_REPORT=$(TRACE_DIR)/hold_path_1_3_swap.txt \
	  TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' TRACE_SWAP='$(TRACE_SWAP_CELLS)' \
	  $(call run_layout,scripts/hold_path_trace.tcl) > $(TRACE_DIR)/hold_path_1_3_swap.log 2>&1

# Bank SRAM hold before the ECO of a trial, at FF
.PHONY: trial-sram
trial-sram:
	INPUT_DB=$(TRIALS_DIR)/$(TRIAL)/12_route.odb CORNER=FF PARASITICS=extract \
	  SRAM_REPORT=$(TRIALS_DIR)/$(TRIAL)/sram_12_route_FF.txt PIN_DUMP=$(TRIALS_DIR)/$(TRIAL)/sram_pins_FF.txt \
	  $(call run_layout,scripts/sram_clock_trace.tcl) > $(TRIALS_DIR)/$(TRIAL)/sram.log 2>&1 \
	  || { tail -20 $(TRIALS_DIR)/$(TRIAL)/sram.log; exit 1; }
	awk '{if ($$2 < 10) a++; if ($$2 < 20) b++; if ($$2 < 25) c++} END {print "bank SRAM pins under 10, 20, 25 ps:", a+0, b+0, c+0}' \
	  $(TRIALS_DIR)/$(TRIAL)/sram_pins_FF.txt
