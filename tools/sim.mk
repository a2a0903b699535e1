# ============================================================================
# sim.mk    Testbench runs in Poppy and in Verilator
# ============================================================================

SIM_DESIGN  ?= design.json
SIM_BUILD   ?= build/sim
SIM_THREADS ?= 4
SIM_MODELS  ?= tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv

sim_json     = $(shell python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print($(1))')
SIM_TOP     := $(call sim_json,d["bench"]["top"])
SIM_RTL     := $(call sim_json," ".join(d["files"]))
SIM_BENCH   := $(call sim_json," ".join(d["bench"]["files"]))
SIM_PERIOD  := $(call sim_json,d["clocks"][0]["period_ns"])
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# One line a run: its name as sign-off gives it, a tab, its plusargs
SIM_RUNS = python3 -c 'import json; [print(a.replace("+", "").replace(" ", ","), a, sep="\t") \
           for a in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]'

# Runs every entry with the command in $(1), logs into $(2), and fails at the
# end if any run exits non-zero, reports a failed assertion, or does not end
# on BENCH PASS. Poppy exits 1 on an error or a failed assertion; a
# Verilator run reports a failed assertion and goes on.
define sim_all_runs
@mkdir -p $(2)
@$(SIM_RUNS) | { failed=0; \
  while IFS='	' read -r name args; do \
    /usr/bin/time -f %e -o $(2)/$$name.time $(1) $$args +period_ns=$(SIM_PERIOD) > $(2)/$$name.log 2>&1; \
    status=$$?; \
    last=$$(grep -v '^- ' $(2)/$$name.log | tail -n 1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log \
       && ! grep -q 'Assertion failed' $(2)/$$name.log; then result=PASS; \
    else result=FAIL; failed=1; fi; \
    printf '%-4s  %-22s  %6s s  %s\n' $$result $$name "$$(tail -n 1 $(2)/$$name.time)" \
      "$$(grep '^FIGURE' $(2)/$$name.log | grep -v 'FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' ')"; \
  done; exit $$failed; }
endef

.PHONY: sim sim-verilator sim-clean

# ============================================================================
# Poppy
# ============================================================================

$(SIM_BUILD)/poppy/sources.f: $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_SOURCES) > $@

SIM_POPPY = poppy sim -f $(SIM_BUILD)/poppy/sources.f --top $(SIM_TOP) --threads 1 \
            --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache

sim: $(SIM_BUILD)/poppy/sources.f
	$(call sim_all_runs,$(SIM_POPPY),$(SIM_BUILD)/poppy/runs)

# ============================================================================
# Verilator, built as sign-off builds the bench (-O1 builds in about a minute)
# ============================================================================

SIM_VERILATOR_BIN := $(SIM_BUILD)/verilator/V$(SIM_TOP)

$(SIM_VERILATOR_BIN): $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --timescale 1ns/1ps --top-module $(SIM_TOP) -j $(SIM_THREADS) --Mdir $(@D) -o V$(SIM_TOP) \
	  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  $(SIM_SOURCES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR_BIN)
	$(call sim_all_runs,$(SIM_VERILATOR_BIN),$(SIM_BUILD)/verilator/runs)

sim-clean:
	rm -rf $(SIM_BUILD)

# ============================================================================
# The run judge, seen to refuse bad runs
# ============================================================================

# Two stand-in simulators end every run on BENCH PASS, one with exit 1 and
# one after a failed assertion, and every run must be refused
SIM_STAND_IN_EXIT      = sh -c 'echo BENCH PASS; exit 1' stand_in
SIM_STAND_IN_ASSERTION = sh -c 'echo "Assertion failed in marinera_tb.dut: stand-in"; echo BENCH PASS' stand_in

.PHONY: sim-judge-fails
sim-judge-fails:
	@mkdir -p $(SIM_BUILD)
	@for stand_in in exit assertion; do \
	  if $(MAKE) -s sim-judge-stand-in-$$stand_in > $(SIM_BUILD)/judge_$$stand_in.txt 2>&1; then \
	    cat $(SIM_BUILD)/judge_$$stand_in.txt; echo "the run judge passed a stand-in run ($$stand_in)"; exit 1; \
	  fi; \
	  if grep -q '^PASS' $(SIM_BUILD)/judge_$$stand_in.txt; then \
	    cat $(SIM_BUILD)/judge_$$stand_in.txt; echo "the run judge passed a run ($$stand_in)"; exit 1; \
	  fi; \
	done
	@echo "the run judge refused every stand-in run"

.PHONY: sim-judge-stand-in-exit sim-judge-stand-in-assertion
sim-judge-stand-in-exit:
	$(call sim_all_runs,$(SIM_STAND_IN_EXIT),$(SIM_BUILD)/judge/exit)

sim-judge-stand-in-assertion:
	$(call sim_all_runs,$(SIM_STAND_IN_ASSERTION),$(SIM_BUILD)/judge/assertion)
