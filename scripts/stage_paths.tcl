# ============================================================================
# stage_paths.tcl    Setup paths of a stage on its own wires
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views SS
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

switch $::env(PARASITICS) {
  spef      { read_spef $::env(SPEF) }
  extract   { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing }
  groute    {
    foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route
    estimate_parasitics -global_routing
  }
  placement { estimate_parasitics -placement }
  default   { error "stage_paths: PARASITICS must be spef, extract, groute or placement" }
}

set report $::env(PATHS_REPORT)
with_output_to_variable worst { report_worst_slack -max -digits 2 }
set channel [open $report w]
puts $channel "# $::env(INPUT_DB), parasitics $::env(PARASITICS): [string trim $worst]"

# Worst slack of each endpoint group that the trace follows
foreach pattern [split $::env(PATHS_GROUPS) ","] {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "stage_paths: no pin matches $pattern"
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set slacks [lmap end $ends {get_property $end slack}]
  puts $channel [format "%-60s %5d ends, worst %8.2f ps, median %8.2f ps" $pattern [llength $slacks] \
                   [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
}
close $channel

report_checks -path_delay max -group_path_count 15 -endpoint_path_count 1 -format end >> $report
foreach pattern [split $::env(PATHS_GROUPS) ","] {
  report_checks -path_delay max -to [get_pins $pattern] -format full_clock_expanded \
    -fields {cap slew fanout} -digits 2 >> $report
}
