# ============================================================================
# checks.mk    Scan flush, reset, idle power and spare cell checks
# ============================================================================

VERIF_DIR     ?= build/verif
CHECK_DEF     ?= $(BUILD_DIR)/10_repair.def
CHECK_CHAINS  ?= $(BUILD_DIR)/reports/scan_order.txt
CHECK_SPEF    ?=
CHECK_THREADS ?= 4

# The RTL of the reset check; the ECO's own checks name the patched copy
# here, since RTL_FILES also keys the synthesis stage
XCHECK_RTL    ?= $(RTL_FILES)

include tools/checks_sim.mk

GATE_DIR     := $(VERIF_DIR)/gates
GATE_NETLIST := $(GATE_DIR)/$(DESIGN).v
GATE_CELLS   := $(GATE_DIR)/cells.v
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv
GATE_SOURCES := $(GATE_CELLS) $(MACRO_MODELS) $(GATE_NETLIST)

FLUSH_DIR    := $(VERIF_DIR)/scan_flush
XCHECK_DIR   := $(VERIF_DIR)/xcheck
POWER_DIR    := $(VERIF_DIR)/power

CHECK_ENV     = FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(VERIF_DIR) THREADS=$(CHECK_THREADS)
json_field    = $$(python3 -c 'import json; print(json.load(open("$(1)"))["$(2)"])')

.PHONY: checks checks-fail scan-flush scan-flush-fails xcheck xcheck-netlist xcheck-fails
.PHONY: power-ratio power-ratio-fails check-spares check-spares-fails check-spares-binding-fails check-spares-bound

checks: scan-flush xcheck xcheck-netlist power-ratio

checks-fail: scan-flush-fails xcheck-fails power-ratio-fails

# ============================================================================
# Gate netlist and cell models
# ============================================================================

$(GATE_NETLIST): $(CHECK_DEF) scripts/scan_flush.tcl
	@mkdir -p $(@D)
	$(CHECK_ENV) NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ $(PINNED) openroad -no_init -exit scripts/scan_flush.tcl \
	  > $(GATE_DIR)/netlist.log 2>&1 || { tail -20 $(GATE_DIR)/netlist.log; rm -f $@; exit 1; }

$(GATE_CELLS): scripts/scan_flush.py
	@mkdir -p $(@D)
	python3 scripts/scan_flush.py models --cells $(PLATFORM_DIR)/verilog/stdcell --out $@

# ============================================================================
# Scan flush
# ============================================================================

# $(call flush_run,NETLIST,FOLDER): shift simulation of a traced netlist.
# Flops get 10 ps of clock to output, so that no zero-delay clock buffer
# lets a flop take its neighbour's new value on the same edge.
flush_run = $(PINNED) $(call check_gate_sim,scan_flush_tb,$(call check_clock_to_q,0.01) $(GATE_CELLS) $(MACRO_MODELS) \
              $(1) tb/scan_flush_tb.sv +cycles=$(call json_field,$(2)/chains.json,cycles)) > $(2)/sim.log 2>&1; \
            python3 scripts/scan_flush.py judge --chain-file $(2)/chains.json --log $(2)/sim.log --status $$?

scan-flush: $(GATE_NETLIST) $(GATE_CELLS)
	@mkdir -p $(FLUSH_DIR)
	python3 scripts/scan_flush.py trace --netlist $(GATE_NETLIST) --chains $(CHECK_CHAINS) --out $(FLUSH_DIR)/chains.json
	@$(call flush_run,$(GATE_NETLIST),$(FLUSH_DIR)) > $(FLUSH_DIR)/verdict.txt; \
	  status=$$?; cat $(FLUSH_DIR)/verdict.txt; exit $$status

# A chain cut at its first flop must stop the trace, and a last flop that
# never shifts must fail the simulation on that chain alone
scan-flush-fails: $(GATE_NETLIST) $(GATE_CELLS)
	@mkdir -p $(FLUSH_DIR)/cut
	@mkdir -p $(FLUSH_DIR)/hold
	python3 tests/cases/make_scan_broken.py --netlist $(GATE_NETLIST) --chains $(CHECK_CHAINS) --chain 3 --defect cut \
	  --out $(FLUSH_DIR)/cut/$(DESIGN).v
	@if python3 scripts/scan_flush.py trace --netlist $(FLUSH_DIR)/cut/$(DESIGN).v --chains $(CHECK_CHAINS) \
	      --out $(FLUSH_DIR)/cut/chains.json > $(FLUSH_DIR)/cut/verdict.txt; then \
	  echo "scan flush passed a cut chain"; exit 1; fi
	@grep "^FAIL  chain 3: after 0 flops" $(FLUSH_DIR)/cut/verdict.txt \
	  || { cat $(FLUSH_DIR)/cut/verdict.txt; echo "cut chain not found"; exit 1; }
	python3 tests/cases/make_scan_broken.py --netlist $(GATE_NETLIST) --chains $(CHECK_CHAINS) --chain 7 --defect hold \
	  --out $(FLUSH_DIR)/hold/$(DESIGN).v
	python3 scripts/scan_flush.py trace --netlist $(FLUSH_DIR)/hold/$(DESIGN).v --chains $(CHECK_CHAINS) \
	  --out $(FLUSH_DIR)/hold/chains.json > /dev/null
	@if $(call flush_run,$(FLUSH_DIR)/hold/$(DESIGN).v,$(FLUSH_DIR)/hold) > $(FLUSH_DIR)/hold/verdict.txt; then \
	  echo "scan flush passed a chain that does not shift"; exit 1; fi
	@grep -E "^7 .*FAIL$$" $(FLUSH_DIR)/hold/verdict.txt && grep "^FAIL  1 of 16 chains" $(FLUSH_DIR)/hold/verdict.txt \
	  || { cat $(FLUSH_DIR)/hold/verdict.txt; echo "held chain not found alone"; exit 1; }

# ============================================================================
# Four-state reset check
# ============================================================================

# $(call xcheck_run,RUNNER,SOURCES,FOLDER,NAME,JUDGE OPTIONS)
xcheck_run = $(PINNED) $(call $(1),xcheck_tb,$(2) tb/xcheck_tb.sv) > $(3)/$(4).log 2>&1; \
             python3 scripts/xcheck.py --log $(3)/$(4).log --status $$? $(5)

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_run,check_sim,$(SIM_MODELS) $(XCHECK_RTL),$(XCHECK_DIR),rtl) > $(XCHECK_DIR)/rtl.txt; \
	  status=$$?; cat $(XCHECK_DIR)/rtl.txt; exit $$status

# In the netlist scan_out carries the last flop of each chain, whose data
# no reset reaches, so it is left out there
xcheck-netlist: $(GATE_NETLIST) $(GATE_CELLS)
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_run,check_gate_sim,$(GATE_SOURCES) +skip_scan_out,$(XCHECK_DIR),netlist,--scan-out skipped) \
	  > $(XCHECK_DIR)/netlist.txt; status=$$?; cat $(XCHECK_DIR)/netlist.txt; exit $$status

xcheck-fails:
	@mkdir -p $(XCHECK_DIR)
	@if $(call xcheck_run,check_sim,tests/cases/xcheck_stub.sv,$(XCHECK_DIR),stub) > $(XCHECK_DIR)/stub.txt; then \
	  echo "reset check passed a top with an unreset output"; exit 1; fi
	@grep "^FAIL  unknown after reset: xreq_ready$$" $(XCHECK_DIR)/stub.txt \
	  || { cat $(XCHECK_DIR)/stub.txt; echo "unreset output not found"; exit 1; }

# ============================================================================
# Idle power share
# ============================================================================

POWER_NOTE = $(CHECK_DEF), $(if $(CHECK_SPEF),parasitics $(CHECK_SPEF),wires estimated from placement)

# $(call power_sim,RUN,NAME,OPTIONS): one bench run on the gate netlist.
# The simulator's own warnings go to a file of their own, so that the
# bench's last line stays last.
power_sim = $(PINNED) $(call check_gate_sim,$(SIM_TOP),$(GATE_SOURCES) $(SIM_BENCH) +test=$(1) +period_ns=$(SIM_PERIOD) \
              $(3)) > $(POWER_DIR)/$(2).log 2> $(POWER_DIR)/$(2).err \
            || { tail -5 $(POWER_DIR)/$(2).log $(POWER_DIR)/$(2).err; exit 1; }

# The window's activity is the count from its start less the count from its
# end, each taken from a full run that must pass like the first
$(POWER_DIR)/%.saif: $(GATE_NETLIST) $(GATE_CELLS) $(SIM_BENCH) scripts/power_ratio.py
	@mkdir -p $(POWER_DIR)
	$(call power_sim,$*,$*)
	python3 scripts/power_ratio.py window --log $(POWER_DIR)/$*.log --run $* > $(POWER_DIR)/$*.window
	$(call power_sim,$*,$*_from,$(call check_activity,$(POWER_DIR)/$*_from.act,$(SIM_TOP).dut,$$(cut -d' ' -f1 $(POWER_DIR)/$*.window)))
	$(call power_sim,$*,$*_to,$(call check_activity,$(POWER_DIR)/$*_to.act,$(SIM_TOP).dut,$$(cut -d' ' -f2 $(POWER_DIR)/$*.window)))
	python3 scripts/power_ratio.py window --log $(POWER_DIR)/$*_from.log --run $* | cmp - $(POWER_DIR)/$*.window
	python3 scripts/power_ratio.py window --log $(POWER_DIR)/$*_to.log --run $* | cmp - $(POWER_DIR)/$*.window
	python3 scripts/power_ratio.py activity --window $(POWER_DIR)/$*.window --from-saif $(POWER_DIR)/$*_from.act \
	  --to-saif $(POWER_DIR)/$*_to.act --netlist $(GATE_NETLIST) --out $@

.SECONDARY: $(POWER_DIR)/idle.saif $(POWER_DIR)/workload.saif

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif scripts/power_ratio.tcl $(CHECK_DEF)
	$(CHECK_ENV) POWER_DEF=$(CHECK_DEF) POWER_SAIF=$< POWER_SPEF=$(CHECK_SPEF) $(PINNED) \
	  openroad -no_init -exit scripts/power_ratio.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

power-ratio: $(POWER_DIR)/idle.power $(POWER_DIR)/workload.power
	python3 scripts/power_ratio.py judge --idle $(POWER_DIR)/idle.power --workload $(POWER_DIR)/workload.power \
	  --out $(POWER_DIR)/ratio.json --note "$(POWER_NOTE)"

# A run's own activity file, which names nets and not cell pins, leaves
# nearly every pin unannotated and must be refused; so must a missing file
power-ratio-fails: $(GATE_NETLIST)
	@mkdir -p $(POWER_DIR)/bad
	@if python3 scripts/power_ratio.py activity --window tests/cases/power_window.txt \
	      --from-saif $(POWER_DIR)/bad/missing.act --to-saif $(POWER_DIR)/bad/missing.act \
	      --netlist $(GATE_NETLIST) --out $(POWER_DIR)/bad/missing.saif > $(POWER_DIR)/bad/missing.txt; then \
	  echo "power ratio passed a missing activity file"; exit 1; fi
	@grep "^FAIL  activity file .* is missing" $(POWER_DIR)/bad/missing.txt \
	  || { cat $(POWER_DIR)/bad/missing.txt; exit 1; }
	$(CHECK_ENV) POWER_DEF=$(CHECK_DEF) POWER_SAIF=tests/cases/power_nets_only.saif $(PINNED) \
	  openroad -no_init -exit scripts/power_ratio.tcl > $(POWER_DIR)/bad/nets_only.power 2>&1
	@if python3 scripts/power_ratio.py judge --idle $(POWER_DIR)/bad/nets_only.power \
	      --workload $(POWER_DIR)/bad/nets_only.power --out $(POWER_DIR)/bad/ratio.json > $(POWER_DIR)/bad/nets_only.txt; then \
	  echo "power ratio passed an activity file without cell pins"; exit 1; fi
	@grep "^FAIL  idle: .* have no activity from the simulation" $(POWER_DIR)/bad/nets_only.txt \
	  || { cat $(POWER_DIR)/bad/nets_only.txt; exit 1; }

# ============================================================================
# Spare cells
# ============================================================================

# The spare check reads the routed layout unless CHECK_DEF is given. After a
# metal-only change SPARE_BINDING names the spares that it used.
SPARE_PLAN    ?= flow/spare_plan.txt
SPARE_BINDING ?=
SPARE_DEF      = $(if $(filter-out file undefined,$(origin CHECK_DEF)),$(CHECK_DEF),$(BUILD_DIR)/final.def)
SPARE_DIR      = $(VERIF_DIR)/spares
SPARE_CHECK    = python3 scripts/check_spares.py $(foreach lef,$(CHECK_LEFS),--lef $(lef))

check-spares: $(SPARE_DEF)
	@mkdir -p $(SPARE_DIR)
	@$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_DEF) $(if $(SPARE_BINDING),--binding $(SPARE_BINDING)) \
	  > $(SPARE_DIR)/verdict.txt; status=$$?; cat $(SPARE_DIR)/verdict.txt; exit $$status

# Defects put into a copy of the layout, one region each, and the line of
# the check that must find each one. Any other failing line is an error.
SPARE_DEFECTS = open:lane0 move:lane1:north_east resize:lane2 level:lane3 input:channel0 load:channel1 \
                delete:north_west name:north_middle
SPARE_FOUND   = "outputs open: 1 of .*spare_lane0_" \
                "place lane1: 1 of .*spare_lane1_[^ ]* in north_east" \
                "masters lane2: 1 of .*spare_lane2_" \
                "inputs tied: 2 of .*spare_lane3_[^ ]* on spare_tie[01]_lane3_[0-9]*_net at level" \
                "inputs tied: 2 of .*spare_channel0_[^ ]* on [^ ]* driven by" \
                "tie nets: 1 wrong: spare_tie[01]_channel1_[0-9]*_net also loads" \
                "count north_west: [^,;]*; missing spare_north_west_[^ ,]*$$" \
                "names: 1 outside the plan: spare_north_middle_extra$$"
SPARE_ITEMS   = outputs open\|place lane1\|masters lane2\|inputs tied\|tie nets\|count north_west\|names

# $(call spare_refused,DEF,PLAN,NAME): the check run on a bad input, which
# it must refuse; its lines go to NAME.txt
spare_refused = if $(SPARE_CHECK) --def $(1) --plan $(2) > $(SPARE_DIR)/$(3).txt; then \
                  cat $(SPARE_DIR)/$(3).txt; echo "spare check passed $(3)"; exit 1; fi

# $(call spare_only,NAME,ITEMS): no line of NAME.txt fails but those of ITEMS
spare_only = ! grep "^FAIL" $(SPARE_DIR)/$(1).txt | grep -v "^FAIL  \($(2)\):" \
               || { echo "spare check refused $(1) for more than its defects"; exit 1; }

check-spares-fails: $(SPARE_DEF)
	@mkdir -p $(SPARE_DIR)
	python3 tests/cases/make_spares_bad.py --def $(SPARE_DEF) --out $(SPARE_DIR)/defects.def \
	  $(foreach defect,$(SPARE_DEFECTS),--defect $(defect))
	@$(call spare_refused,$(SPARE_DIR)/defects.def,$(SPARE_PLAN),defects)
	@for found in $(SPARE_FOUND); do \
	  grep -q "^FAIL  $$found" $(SPARE_DIR)/defects.txt \
	    || { cat $(SPARE_DIR)/defects.txt; echo "missed: $$found"; exit 1; }; \
	done
	@$(call spare_only,defects,$(SPARE_ITEMS))

	python3 tests/cases/make_spares_bad.py --def $(SPARE_DEF) --out $(SPARE_DIR)/no_bank.def --defect bank
	@$(call spare_refused,$(SPARE_DIR)/no_bank.def,$(SPARE_PLAN),no_bank)
	@grep -q "^FAIL  banks: 7 of 8 " $(SPARE_DIR)/no_bank.txt \
	  || { cat $(SPARE_DIR)/no_bank.txt; echo "missed: a bank SRAM missing"; exit 1; }
	@$(call spare_only,no_bank,banks\|region [a-z0-9_]*\|place [a-z0-9_]*)

	python3 tests/cases/make_spares_bad.py --def $(SPARE_DEF) --out $(SPARE_DIR)/garbled.def --defect garble
	@$(call spare_refused,$(SPARE_DIR)/garbled.def,$(SPARE_PLAN),garbled)
	@grep -q "^FAIL  read: .*cannot parse 'spare test: no DEF statement'" $(SPARE_DIR)/garbled.txt \
	  || { cat $(SPARE_DIR)/garbled.txt; echo "missed: a line that is no DEF"; exit 1; }
	@$(call spare_only,garbled,read)

	@{ cat $(SPARE_PLAN); echo "mix broken inv=two"; } > $(SPARE_DIR)/plan_bad_line.txt
	@$(call spare_refused,$(SPARE_DEF),$(SPARE_DIR)/plan_bad_line.txt,bad_plan)
	@grep -q "^FAIL  read: .*plan_bad_line.txt:[0-9]*: cannot read count 'inv=two'" $(SPARE_DIR)/bad_plan.txt \
	  || { cat $(SPARE_DIR)/bad_plan.txt; echo "missed: a plan line that cannot be read"; exit 1; }
	@$(call spare_only,bad_plan,read)

	@$(call spare_refused,$(SPARE_DIR)/missing.def,$(SPARE_PLAN),missing)
	@grep -q "^FAIL  read: FileNotFoundError: .*missing.def" $(SPARE_DIR)/missing.txt \
	  || { cat $(SPARE_DIR)/missing.txt; echo "missed: a missing layout"; exit 1; }
	@$(call spare_only,missing,read)
	@echo "spare check refused the eight spare defects, a missing bank SRAM, a line that is no DEF, a bad plan line and a missing layout"

# ============================================================================
# Spare cells after a metal-only change
# ============================================================================

# Each defect goes into its own copy of the binding, which is checked
# against the same layout. The builder names the spare that it touched
# third on its line, and the check's lines must name that spare.
BINDING_DIR     = $(SPARE_DIR)/binding
BINDING_DEFECTS = drop net tied type twice unknown garble
BINDING_FOUND_drop    = "inputs tied: .*$$spare/" "outputs open: .*$$spare/"
BINDING_FOUND_net     = "used spares: .*$$spare/[A-Z0-9]* on [^ ]* (bound to "
BINDING_FOUND_tied    = "used spares: .*$$spare/[A-Z0-9]* left on tie net spare_tie[01]_"
BINDING_FOUND_type    = "binding: .*line [0-9]* binds $$spare as [a-z0-9]*, planned "
BINDING_FOUND_twice   = "binding: .*line [0-9]* names $$spare again "
BINDING_FOUND_unknown = "binding: .*line [0-9]* names no planned spare $$spare"
BINDING_FOUND_garble  = "read: .*/garble.txt:[0-9]*: cannot parse 'bind $$spare "
BINDING_ITEMS_drop    = inputs tied\|outputs open
BINDING_ITEMS_net     = used spares
BINDING_ITEMS_tied    = used spares
BINDING_ITEMS_type    = binding
BINDING_ITEMS_twice   = binding
BINDING_ITEMS_unknown = binding
BINDING_ITEMS_garble  = read

# $(call binding_refused,NAME): the check on binding NAME.txt, which it
# must refuse; its lines go to binding_NAME.txt
binding_refused = if $(SPARE_CHECK) --def $(SPARE_DEF) --plan $(SPARE_PLAN) --binding $(BINDING_DIR)/$(1).txt \
                       > $(SPARE_DIR)/binding_$(1).txt; then \
                    cat $(SPARE_DIR)/binding_$(1).txt; echo "spare check passed binding $(1)"; exit 1; fi

check-spares-binding-fails: $(SPARE_DEF)
	@test -n "$(SPARE_BINDING)" || { echo "check-spares-binding-fails needs SPARE_BINDING"; exit 1; }
	@rm -rf $(BINDING_DIR)
	@mkdir -p $(BINDING_DIR)
	@$(SPARE_CHECK) --def $(SPARE_DEF) --plan $(SPARE_PLAN) --binding $(SPARE_BINDING) > $(SPARE_DIR)/binding_good.txt \
	  || { cat $(SPARE_DIR)/binding_good.txt; echo "spare check refused the good binding"; exit 1; }
	@for defect in $(BINDING_DEFECTS); do \
	  python3 tests/cases/make_binding_bad.py --binding $(SPARE_BINDING) --def $(SPARE_DEF) --plan $(SPARE_PLAN) \
	    --defect $$defect --out $(BINDING_DIR)/$$defect.txt >> $(BINDING_DIR)/defects.txt || exit 1; \
	done; cat $(BINDING_DIR)/defects.txt
	@$(foreach defect,$(BINDING_DEFECTS),\
	  spare=$$(awk '$$2 == "$(defect):" { print $$3 }' $(BINDING_DIR)/defects.txt); \
	  $(call binding_refused,$(defect)); \
	  for found in $(BINDING_FOUND_$(defect)); do \
	    grep -q "^FAIL  $$found" $(SPARE_DIR)/binding_$(defect).txt \
	      || { cat $(SPARE_DIR)/binding_$(defect).txt; echo "missed: $$found"; exit 1; }; \
	  done; \
	  $(call spare_only,binding_$(defect),$(BINDING_ITEMS_$(defect)));)
	@$(call binding_refused,missing)
	@grep -q "^FAIL  read: FileNotFoundError: .*missing.txt" $(SPARE_DIR)/binding_missing.txt \
	  || { cat $(SPARE_DIR)/binding_missing.txt; echo "missed: a missing binding"; exit 1; }
	@$(call spare_only,binding_missing,read)
	@echo "spare check passed the good binding and refused each of $(words $(BINDING_DEFECTS)) bad ones" \
	  "($(BINDING_DEFECTS)) and a missing binding, each by its own line"

# The binding test on release 1.4's routed layout (run 23), or any layout
# whose nets the test binding names, rewired by that binding
SPARE_BOUND_FROM    ?= $(BUILD_DIR)/final.def
SPARE_BOUND_BINDING ?= tests/cases/spares_binding.txt
SPARE_BOUND_DEF      = $(SPARE_DIR)/bound/final.def

check-spares-bound: $(SPARE_BOUND_FROM)
	@mkdir -p $(SPARE_DIR)/bound
	python3 tests/cases/make_spares_bound.py --def $(SPARE_BOUND_FROM) --binding $(SPARE_BOUND_BINDING) \
	  --out $(SPARE_BOUND_DEF)
	$(MAKE) check-spares check-spares-binding-fails CHECK_DEF=$(SPARE_BOUND_DEF) SPARE_BINDING=$(SPARE_BOUND_BINDING)
