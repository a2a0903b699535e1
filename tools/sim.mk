# ============================================================================
# sim.mk    Testbench runs in Poppy and in Verilator
# ============================================================================

SIM_DESIGN  ?= design.json
SIM_SIGNOFF ?= signoff/marinera.toml
SIM_BUILD   ?= build/sim
SIM_THREADS ?= 4
SIM_MODELS  ?= tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv

sim_json     = $(shell python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print($(1))')
SIM_TOP     := $(call sim_json,d["bench"]["top"])
SIM_RTL     := $(call sim_json," ".join(d["files"]))
SIM_BENCH   := $(call sim_json," ".join(d["bench"]["files"]))
SIM_PERIOD  := $(call sim_json,d["clocks"][0]["period_ns"])
SIM_INC     := $(call sim_json," ".join(d["bench"]["inc"]))
SIM_HEADERS := $(foreach dir,$(SIM_INC),$(wildcard $(dir)/*.svh))
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# One line a run: its name as sign-off gives it, a tab, its plusargs. The
# runs of the design's bench come first, then those of every extra bench
# of the sign-off configuration with the same top. $(1) set to extra lists
# the extra runs alone.
sim_run_list = python3 -c 'import json, tomllib; d = json.load(open("$(SIM_DESIGN)")); \
               extra = tomllib.load(open("$(SIM_SIGNOFF)", "rb")).get("extra_bench", []); \
               runs = [a for b in extra if b["top"] == d["bench"]["top"] for a in b["plusargs"]]; \
               runs = runs if "$(1)" == "extra" else d["bench"]["plusargs"] + runs; \
               [print(a.replace("+", "").replace(" ", ",").replace("/", "_"), a, sep="\t") for a in runs]'
SIM_RUNS       = $(call sim_run_list,all)
SIM_EXTRA_RUNS = $(call sim_run_list,extra)

# The directed cases of tests/cases, one line a case as above
SIM_CASES = for file in tests/cases/model_*.txt; do printf '%s\t+case=%s\n' "$$(basename $$file .txt)" "$$file"; done

# Runs every entry with the command in $(1), logs into $(2), and fails at the
# end if any run exits non-zero, reports a failed assertion, or does not end
# on BENCH PASS. Poppy exits 1 on an error or a failed assertion; a
# Verilator run reports a failed assertion and goes on. $(3) lists the runs,
# the bench runs of the design by default.
define sim_all_runs
@mkdir -p $(2)
@$(or $(3),$(SIM_RUNS)) | { failed=0; \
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

# The include folders go in as -I, which also keys Poppy's cache on the
# headers there
$(SIM_BUILD)/poppy/sources.f: $(SIM_SOURCES) $(SIM_HEADERS) $(SIM_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps $(addprefix -I ,$(SIM_INC)) $(SIM_SOURCES) > $@

SIM_POPPY = poppy sim -f $(SIM_BUILD)/poppy/sources.f --top $(SIM_TOP) --threads 1 \
            --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache

sim: $(SIM_BUILD)/poppy/sources.f
	$(call sim_all_runs,$(SIM_POPPY),$(SIM_BUILD)/poppy/runs)

# ============================================================================
# Verilator, built as sign-off builds the bench (-O1 builds in about a minute)
# ============================================================================

SIM_VERILATOR_BIN := $(SIM_BUILD)/verilator/V$(SIM_TOP)

$(SIM_VERILATOR_BIN): $(SIM_SOURCES) $(SIM_HEADERS) $(SIM_DESIGN)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --timescale 1ns/1ps --top-module $(SIM_TOP) -j $(SIM_THREADS) --Mdir $(@D) -o V$(SIM_TOP) \
	  $(addprefix -I,$(SIM_INC)) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  $(SIM_SOURCES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR_BIN)
	$(call sim_all_runs,$(SIM_VERILATOR_BIN),$(SIM_BUILD)/verilator/runs)

# Sign-off's bench check runs the design's twelve runs only, so the extra
# runs are judged here as well
.PHONY: sim-extra
sim-extra: $(SIM_BUILD)/poppy/sources.f
	$(call sim_all_runs,$(SIM_POPPY),$(SIM_BUILD)/poppy/extra,$(SIM_EXTRA_RUNS))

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

# ============================================================================
# Directed cases of the model counterexamples
# ============================================================================

.PHONY: sim-cases sim-cases-verilator sim-cases-fails
sim-cases: $(SIM_BUILD)/poppy/sources.f
	$(call sim_all_runs,$(SIM_POPPY),$(SIM_BUILD)/poppy/cases,$(SIM_CASES))

sim-cases-verilator: $(SIM_VERILATOR_BIN)
	$(call sim_all_runs,$(SIM_VERILATOR_BIN),$(SIM_BUILD)/verilator/cases,$(SIM_CASES))

# ============================================================================
# Bench checks seen to fail on bad inputs
# ============================================================================

SIM_FAIL_DIR := $(SIM_BUILD)/fails

# $(call sim_refused,NAME,ARGS,MESSAGE): the run with ARGS must not pass and
# must print MESSAGE
define sim_refused
mkdir -p $(SIM_FAIL_DIR)
$(SIM_POPPY) $(2) +period_ns=$(SIM_PERIOD) > $(SIM_FAIL_DIR)/$(1).log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(SIM_FAIL_DIR)/$(1).log | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|Assertion failed' $(SIM_FAIL_DIR)/$(1).log; then \
    echo "$(1): the bench passed a bad input"; exit 1; fi; \
  grep -q "$(3)" $(SIM_FAIL_DIR)/$(1).log || { tail -20 $(SIM_FAIL_DIR)/$(1).log; echo "$(1): no '$(3)'"; exit 1; }; \
  echo "$(1): refused, $$(grep -m 1 "$(3)" $(SIM_FAIL_DIR)/$(1).log | sed 's/^ *//')"
endef

# A copy of the RTL with the patch $(2) applied, and its source list
define sim_patched_sources
rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && patch -s -d $(1) -p1 < $(2) \
  && sed "s#^rtl/#$(1)/rtl/#" $(SIM_BUILD)/poppy/sources.f > $(1)/sources.f
endef

.PHONY: sim-fails sim-peak-tags-fails sim-scan-mode-fails sim-meet-fails sim-rtl-fails
sim-fails: sim-judge-fails sim-peak-tags-fails sim-scan-mode-fails sim-cases-fails sim-random-start-fails \
           clock-activity-fails sim-meet-fails sim-rtl-fails

sim-peak-tags-fails: $(SIM_BUILD)/poppy/sources.f
	@$(call sim_refused,peak_tags,+test=workload +retire_at_last_beat,tags in use at once)

sim-scan-mode-fails: $(SIM_BUILD)/poppy/sources.f
	@$(call sim_refused,scan_mode,+test=core_reset +scan_mode_tied_low,one core_clk edge after core_rst_n fell)

# Each meeting check, and each reload check that no faulty RTL copy
# reaches, refused once, with a defect in the bench's expectation named by
# +meet_defect: run, defect, and the message that must appear
SIM_MEET_DEFECTS = \
  "meet_open open_ready STATUS with stray beats after READY" \
  "meet_open open_stray ERR1 after the streams" \
  "meet_open open_cover stream over by the opening cycle" \
  "meet_open open_limit after credits at the opening" \
  "meet_open open_write CREDIT0 written before the load" \
  "meet_open open_across no CREDIT0 write fell across the load" \
  "meet_traffic enable_fall xreq_ready last high at" \
  "meet_traffic enable_offer no request offered in the cycle after" \
  "meet_traffic enable_hold requests taken with ENABLE clear" \
  "meet_traffic hash_window sub-request for granule" \
  "meet_traffic clear_event after an event" \
  "meet_traffic clear_across no event fell across a clearing write" \
  "meet_traffic read_counting as it counted gives .*outside" \
  "meet_traffic credit_latency edges after the credit was sampled, expected 3" \
  "meet_traffic credit_samples checked on 11 returns, expected 12" \
  "meet_stop limit_sends sub-requests with a LIMIT of 0" \
  "meet_stop limit_ready with channel 0 stopped and a request waiting" \
  "meet_stop limit_answered requests answered with channel 0 stopped" \
  "meet_stop limit_reset expected the reset limit" \
  "meet_stop cut_valid with the core in reset" \
  "meet_stop cut_last across the core reset" \
  "meet_stop both_credit after both resets met its write" \
  "meet_stop both_status STATUS after both resets" \
  "meet_lane burst_repeat once and none before" \
  "meet_lane lost_order ERR3 after beat 7 was lost" \
  "meet_lane lost_idle with two granules abandoned" \
  "meet_lane duplicate_stray ERR2 after a duplicate return to a free entry" \
  "meet_lane duplicate_reuse no entry of lane 2 given again" \
  "meet_lane duplicate_data row 0 of 2: data" \
  "meet_lane reuse_flag offered twice, the bench flagged it 1 times" \
  "meet_lane reuse_answers answered 1 and 1 times for its two requests" \
  "meet_lane reuse_data row 0 of 2: data" \
  "reload_excess excess_sends sub-requests after an extra credit with three owed at limit 4, expected 1" \
  "reload_excess excess_early ERR0 after an extra credit with three owed" \
  "reload_excess excess_owed DRAINED 0 with one credit owed after an extra one" \
  "reload_excess excess_limit sub-requests after the owed credit came back after the load" \
  "reload_hash hash_other sub-request for granule" \
  "reload_hash hash_loaded STATUS at the opening after a HASH write cut" \
  "reload_hash hash_cover did not reach both outcomes"

sim-meet-fails: $(SIM_BUILD)/poppy/sources.f
	@mkdir -p $(SIM_FAIL_DIR)
	@failed=0; for entry in $(SIM_MEET_DEFECTS); do \
	  set -- $$entry; run=$$1; defect=$$2; shift 2; expect="$$*"; \
	  log=$(SIM_FAIL_DIR)/$$run.$$defect.log; \
	  $(SIM_POPPY) +test=$$run +meet_defect=$$defect +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|Assertion failed' $$log; then \
	    echo "$$run $$defect: the bench passed a bad input"; failed=1; \
	  elif ! grep -q "$$expect" $$log; then \
	    tail -5 $$log; echo "$$run $$defect: no '$$expect'"; failed=1; \
	  else echo "$$run $$defect: refused, $$(grep -m 1 "$$expect" $$log | sed 's/^ *//')"; fi; \
	done; exit $$failed

sim-cases-fails: $(SIM_BUILD)/poppy/sources.f
	@$(call sim_refused,case_unknown_key,+case=tests/cases/bad_case_unknown_key.txt,unknown key lanes)
	@$(call sim_refused,case_phases_apart,+case=tests/cases/bad_case_phases_apart.txt,fewer than 48)

# ============================================================================
# Random start states
# ============================================================================

# Two-state runs of the design from random start states. The RTL checks
# must hold from the first edge without firing on the start state.
SIM_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
SIM_RANDOM_TESTS ?= idle saturate

# $(call sim_random_runs,SOURCES,FOLDER): every test from every seed, a
# line each with the run's verdict
define sim_random_runs
mkdir -p $(2); \
for test in $(SIM_RANDOM_TESTS); do for seed in $(SIM_RANDOM_SEEDS); do \
  poppy sim -f $(1) --top $(SIM_TOP) --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache \
    --two-state=random:$$seed --two-state-module $(DESIGN) +test=$$test +period_ns=$(SIM_PERIOD) \
    > $(2)/$$test.$$seed.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2)/$$test.$$seed.log | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q '^ERROR' $(2)/$$test.$$seed.log; then echo "PASS  $$test from start $$seed"; \
  else echo "FAIL  $$test from start $$seed: $$(grep -m 1 '^ERROR\|BENCH FAIL' $(2)/$$test.$$seed.log)"; fi; \
done; done
endef

.PHONY: sim-random-start sim-random-start-fails
sim-random-start: $(SIM_BUILD)/poppy/sources.f
	@$(call sim_random_runs,$(SIM_BUILD)/poppy/sources.f,$(SIM_BUILD)/random_start) | tee $(SIM_BUILD)/random_start.txt
	@! grep -q '^FAIL' $(SIM_BUILD)/random_start.txt

sim-random-start-fails: $(SIM_BUILD)/poppy/sources.f
	@$(call sim_patched_sources,$(SIM_FAIL_DIR)/unqualified,tests/cases/assertions_unqualified.patch)
	@$(call sim_random_runs,$(SIM_FAIL_DIR)/unqualified/sources.f,$(SIM_FAIL_DIR)/unqualified/runs) \
	  > $(SIM_FAIL_DIR)/unqualified/verdict.txt
	@grep -q "^FAIL.*$$(sed -n 's/^Expect: //p' tests/cases/assertions_unqualified.patch)" \
	    $(SIM_FAIL_DIR)/unqualified/verdict.txt \
	  || { cat $(SIM_FAIL_DIR)/unqualified/verdict.txt; echo "unqualified checks did not fire"; exit 1; }
	@fired=$$(grep -c '^FAIL' $(SIM_FAIL_DIR)/unqualified/verdict.txt); \
	  runs=$$(wc -l < $(SIM_FAIL_DIR)/unqualified/verdict.txt); \
	  echo "unqualified checks fired in $$fired of $$runs runs from random starts"

# ============================================================================
# Gated clock activity of the lane drains
# ============================================================================

SIM_CLOCK_TESTS ?= idle workload core_reset

# $(call clock_activity_runs,SOURCES,FOLDER): the runs with the clock
# monitor beside the bench, a verdict line each
define clock_activity_runs
mkdir -p $(2); \
for test in $(SIM_CLOCK_TESTS); do \
  poppy sim -f $(1) tb/clock_activity.sv --top $(SIM_TOP) --top clock_activity --threads 1 \
    --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache +test=$$test +period_ns=$(SIM_PERIOD) \
    > $(2)/$$test.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/$$test.log && grep -q '^CLOCK ACTIVITY PASS' $(2)/$$test.log; then \
    echo "PASS  $$test"; \
  else echo "FAIL  $$test: $$(grep -m 1 'CLOCK ERROR\|BENCH FAIL\|CLOCK ACTIVITY FAIL' $(2)/$$test.log | sed 's/^ *//')"; fi; \
done
endef

.PHONY: clock-activity clock-activity-fails
clock-activity: $(SIM_BUILD)/poppy/sources.f
	@$(call clock_activity_runs,$(SIM_BUILD)/poppy/sources.f,$(SIM_BUILD)/clock_activity) \
	  | tee $(SIM_BUILD)/clock_activity.txt
	@! grep -q '^FAIL' $(SIM_BUILD)/clock_activity.txt

# Each faulty copy must be refused with the message its patch names
clock-activity-fails: $(SIM_BUILD)/poppy/sources.f
	@for patch_file in tests/cases/drain_*.patch; do \
	  name=$$(basename $$patch_file .patch); \
	  expect=$$(sed -n 's/^Expect: //p' $$patch_file); \
	  $(call sim_patched_sources,$(SIM_FAIL_DIR)/$$name,$$patch_file) || exit 1; \
	  $(call clock_activity_runs,$(SIM_FAIL_DIR)/$$name/sources.f,$(SIM_FAIL_DIR)/$$name/runs) \
	    > $(SIM_FAIL_DIR)/$$name/verdict.txt; \
	  grep -q "^FAIL.*$$expect" $(SIM_FAIL_DIR)/$$name/verdict.txt \
	    || { cat $(SIM_FAIL_DIR)/$$name/verdict.txt; echo "$$name: not refused for '$$expect'"; exit 1; }; \
	  echo "$$name: refused, $$(grep -m 1 "^FAIL.*$$expect" $(SIM_FAIL_DIR)/$$name/verdict.txt)"; \
	done

# ============================================================================
# Sized builds
# ============================================================================

# Each size is a build of its own: the bench's TAGS is set and, with
# SIZED_BUILD defined, passed on to the design
SIM_TAG_COUNTS   ?= 96 120 124 128
SIM_TAG_WORKLOAD ?= 120 124 128

# $(call sim_sized_runs,TEST,COUNTS): one line a size, as sim_all_runs
# takes them
sim_sized_runs = for tags in $(2); do printf '$(1)_%s\t-D SIZED_BUILD -G TAGS=%s +test=$(1)\n' $$tags $$tags; done

.PHONY: sim-tag-counts sim-tag-workload
sim-tag-counts: $(SIM_BUILD)/poppy/sources.f
	$(call sim_all_runs,$(SIM_POPPY),$(SIM_BUILD)/poppy/tag_counts,$(call sim_sized_runs,tag_fill,$(SIM_TAG_COUNTS)))

sim-tag-workload: $(SIM_BUILD)/poppy/sources.f
	$(call sim_all_runs,$(SIM_POPPY),$(SIM_BUILD)/poppy/tag_workload,$(call sim_sized_runs,workload,$(SIM_TAG_WORKLOAD)))

# ============================================================================
# Bench runs on faulty RTL copies
# ============================================================================

SIM_RTL_FAULTS ?= $(wildcard tests/cases/reload_*.patch tests/cases/bank_*.patch tests/cases/error_*.patch \
                             tests/cases/tag_*.patch)

# Each patch names the run that must refuse its copy (Run:) and every
# message that run must print (an Expect: line each)
sim-rtl-fails: $(SIM_BUILD)/poppy/sources.f
	@mkdir -p $(SIM_FAIL_DIR)
	@for patch_file in $(SIM_RTL_FAULTS); do \
	  name=$$(basename $$patch_file .patch); \
	  args=$$(sed -n 's/^Run: //p' $$patch_file); \
	  $(call sim_patched_sources,$(SIM_FAIL_DIR)/$$name,$$patch_file) || exit 1; \
	  log=$(SIM_FAIL_DIR)/$$name/run.log; \
	  poppy sim -f $(SIM_FAIL_DIR)/$$name/sources.f --top $(SIM_TOP) --threads 1 --build-threads $(SIM_THREADS) \
	    --cache $(SIM_BUILD)/poppy/cache $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|Assertion failed' $$log; then \
	    echo "$$name: the bench passed a faulty copy"; exit 1; fi; \
	  sed -n 's/^Expect: //p' $$patch_file | while read -r expect; do \
	    grep -q "$$expect" $$log || { tail -5 $$log; echo "$$name: no '$$expect'"; exit 1; }; \
	    echo "$$name: refused, $$(grep -m 1 "$$expect" $$log | sed 's/^ *//')"; \
	  done || exit 1; \
	done
