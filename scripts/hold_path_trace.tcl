# ============================================================================
# hold_path_trace.tcl    One hold path at FF on given parasitics
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views FF
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# What-if: cells given other library cells of the same pins, as "instance
# cell" pairs, on the same wires
if {[info exists ::env(TRACE_SWAP)]} {
  foreach {inst cell} $::env(TRACE_SWAP) {
    if {![replace_cell $inst $cell]} {
      error "hold_path_trace: $inst cannot take $cell"
    }
  }
}

# Parasitics: a SPEF file where given, else the flow's own extraction
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

set report $::env(TRACE_REPORT)
set channel [open $report w]

# Worst paths
with_output_to_variable worst { report_worst_slack -min -digits 4 }
puts $channel [string trim $worst]
close $channel
report_checks -path_delay min -group_path_count 5 -format end >> $report

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports $name]
  }
  return $found
}

# The named path in full, with its nets
if {[info exists ::env(TRACE_FROM)]} {
  report_checks -path_delay min -from [pin_or_port $::env(TRACE_FROM)] -to [pin_or_port $::env(TRACE_TO)] \
    -format full_clock_expanded -fields {cap slew fanout net} -digits 4 >> $report
}
