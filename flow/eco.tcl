# ============================================================================
# eco.tcl    Hold and setup repair on the routed block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views {SS FF}
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

file mkdir $out_dir/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

# Sign-off extracts the routed block afresh and read hold a few ps worse
# than the flow at FF, so the repair here aims past zero by a margin of
# its own. Fillers make way for the new cells and come back after.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $out_dir/reports/eco_drc.rpt \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

save_stage 11_eco
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v

# ============================================================================
# Reports
# ============================================================================

tee -variable check_output [list detailed_route -check_only -output_drc $out_dir/reports/final_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_output -> violations]} {
  error "route check: no violation count in the router's output"
}
puts "router violations: $violations"

extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/final_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $out_dir/reports/final_hold.txt
report_design_area

if {$violations > 0} {
  error "route check: $violations violations left"
}
