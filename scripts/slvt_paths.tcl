# ============================================================================
# slvt_paths.tcl    SLVT logic cells and their worst setup paths
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views SS
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Parasitics: a SPEF file, the extraction of a routed block, or the
# placement of an earlier stage
switch $::env(PARASITICS) {
  spef      { read_spef $::env(SPEF) }
  extract   { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing }
  placement { estimate_parasitics -placement }
  default   { error "slvt_paths: PARASITICS must be spef, extract or placement" }
}

proc setup_summary {} {
  with_output_to_variable worst { report_worst_slack -max -digits 2 }
  with_output_to_variable total { report_tns -digits 1 }
  set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  return "[string trim $worst], [string trim $total], $failing failing ends"
}

# Logic cells only: a pin in a clock network reports its clocks
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$output eq "" || [llength [get_property $output clocks]]} continue
  lappend cells [list $inst $master $output]
}

set channel [open $::env(SLVT_REPORT) w]
puts $channel "# SLVT logic cells of $::env(INPUT_DB), parasitics $::env(PARASITICS)"
puts $channel "# setup: [setup_summary]"
puts $channel [format "%-28s %-24s %9s  %s" instance cell slack "startpoint -> endpoint"]
foreach entry $cells {
  lassign $entry inst master output
  set ends [find_timing_paths -through $output -path_delay max]
  if {![llength $ends]} {
    puts $channel [format "%-28s %-24s %9s  %s" [$inst getName] $master - unconstrained]
    continue
  }
  set path [lindex $ends 0]
  puts $channel [format "%-28s %-24s %9.2f  %s -> %s" [$inst getName] $master [get_property $path slack] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# What-if: every SLVT logic cell back to the cell of the same size in
# another flavour
if {[info exists ::env(SWAP_TO)] && $::env(SWAP_TO) ne ""} {
  set swapped 0
  foreach entry $cells {
    lassign $entry inst master output
    set target [string map [list _ASAP7_75t_SL _ASAP7_75t_$::env(SWAP_TO)] $master]
    incr swapped [replace_cell [$inst getName] $target]
  }
  puts $channel "# after $swapped cells to $::env(SWAP_TO): [setup_summary]"
}
close $channel
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(SLVT_REPORT)
