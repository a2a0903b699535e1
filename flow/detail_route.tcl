# ============================================================================
# detail_route.tcl    Detailed route and fill
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views {SS FF}
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

file mkdir $out_dir/reports

# ============================================================================
# Route
# ============================================================================

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $out_dir/reports/route_drc.rpt \
  -verbose 1

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

save_stage 12_route

# ============================================================================
# Reports
# ============================================================================

tee -variable check_output [list detailed_route -check_only -output_drc $out_dir/reports/route_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_output -> violations]} {
  error "route check: no violation count in the router's output"
}
puts "router violations: $violations"

# Extraction replaces the router's own patches, so it runs after the
# checkpoint is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/route_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $out_dir/reports/route_hold.txt
report_design_area

if {$violations > 0} {
  error "route check: $violations violations left"
}
