# ============================================================================
# metal_final.tcl    Database, netlist and checks of a metal-only change
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_views
read_def $::env(INPUT_DEF)
read_timing_views {SS FF}
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is traced from its scan input, through scan flops and the
# buffers between them, so that the list holds the flop that the change
# spliced in
proc next_scan_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$name eq "SI"} {
      lappend found [$iterm getInst]
    } elseif {$name eq "A" && [regexp {^(BUF|INV|HB)} $master] && $depth > 0} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_scan_flops $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set chain_lines {}
set chain_channel [open $::env(SCAN_ORDER_IN)]
gets $chain_channel header
while {[gets $chain_channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line chain clock
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set following [next_scan_flops $net 12]
    if {[llength $following] == 0} break
    if {[llength $following] > 1} {
      error "metal: chain $chain forks after [llength $flops] flops"
    }
    lappend flops [lindex $following 0]
    set net [[[lindex $following 0] findITerm QN] getNet]
  }
  lappend chain_lines [format "%-6s %-9s %6d  %s  %s" $chain $clock [llength $flops] \
                         [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_channel
set channel [open $out_dir/reports/scan_order.txt w]
puts $channel $header
puts $channel [join $chain_lines "\n"]
close $channel
puts [join $chain_lines "\n"]

write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v

# ============================================================================
# Reports
# ============================================================================

set opens [check_wiring]
puts "wiring faults: $opens"

tee -variable check_output [list detailed_route -check_only -output_drc $out_dir/reports/final_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_output -> violations]} {
  error "route check: no violation count in the router's output"
}
puts "router violations: $violations"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out_dir/reports/final_hold.txt
report_checks -through [get_pins -of_objects [get_cells spare_*] -filter "direction == output"] \
  -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/reports/spare_paths.txt
report_checks -through [get_pins -of_objects [get_cells spare_*] -filter "direction == output"] \
  -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/reports/spare_hold.txt

if {$violations > 0 || $opens > 0} {
  error "route check: $violations violations and $opens wiring faults left"
}
