# ============================================================================
# global_place.tcl    First global placement, for the scan order
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views
set_wire_values
read_constraints $::env(SDC_FUNC)

# The scan pins are still open here, so the constraint check waits for the
# stitched netlist
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
