# ============================================================================
# global_route.tcl    Global route, antennas and repair on the routes
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views {SS FF}
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ============================================================================
# Route
# ============================================================================

foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}

file mkdir $out_dir/reports

# The router accepts a route that still overflows, so the total of its
# final congestion table is read
proc route_overflow {} {
  global out_dir
  tee -variable route_output [list global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose]
  if {![regexp {Final congestion report:.*\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $route_output -> overflow]} {
    error "global route: no total in the final congestion report"
  }
  puts "global route overflow: $overflow"
  return $overflow
}

# The first route only gives the wires for repair, and is routed again in
# full after it, where no overflow may remain. Run 10 left one track over
# at the lane 3 pins before repair and none after it.
route_overflow

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# ============================================================================
# Repair on the global routes
# ============================================================================

# The shift enable trees sit under case analysis, which repair skips
# unless told. Extraction put a few of their pins 1% over the slew limit,
# so the repair keeps a margin.
global_route -start_incremental
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

# Hold buffers stand in chains at their flops, three or four to a bit on
# the crossbar address inputs, and packed together they left a track of M4
# over at the splitter's input registers. A site on each side spreads them.
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "hold*" [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
set_placement_padding -instances $hold_buffers -left 1 -right 1
detailed_placement
global_route -end_incremental

# The incremental route after repair can leave overflow of its own, so the
# design is routed again in full, and this route must not overflow
set overflow [route_overflow]
if {$overflow > 0} {
  error "global route: $overflow tracks of overflow"
}

# ============================================================================
# Antennas
# ============================================================================

# The kit's LEF states antenna rules for no layer, so the check is kept to
# catch a changed LEF rather than to find faults today
set antennas [check_antennas -report_file $out_dir/reports/antenna_groute.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $out_dir/reports/antenna_groute.txt]
  if {$antennas > 0} {
    error "antennas: $antennas nets still break the rules after repair"
  }
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/groute_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $out_dir/reports/groute_hold.txt
report_design_area

save_stage 11_groute
