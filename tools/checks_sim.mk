# ============================================================================
# checks_sim.mk    Poppy command lines of the project's own checks
# ============================================================================

CHECK_SIM_CACHE ?= $(VERIF_DIR)/sim-cache

# Four-state run of top $(1) over the sources and plusargs in $(2)
check_sim = poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS) \
            --cache $(CHECK_SIM_CACHE) --top $(1) $(2)

# Gate netlist with the kit's cell models, specify blocks off
check_gate_sim = $(call check_sim,$(1),-nospecify $(2))

# Clock to output of the flops in the generated cell models, in ns
check_clock_to_q = +define+CELL_CLOCK_TO_Q=$(1)

# SAIF of instance $(2) from time $(3), in ps, to the end of the run. The
# benches set a precision of 1 ps, which makes the tick 1 ps.
check_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
