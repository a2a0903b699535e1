# ============================================================================
# repair.tcl    Setup and hold repair on the placed clock tree
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views {SS FF}
set_wire_values
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Port budgets count from the mean arrival at the registers once the tree
# stands
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew

save_stage 10_repair
