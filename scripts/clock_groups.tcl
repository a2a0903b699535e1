# ============================================================================
# clock_groups.tcl    Clock arrival of named register groups
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
set corner $::env(CORNER)
read_timing_views $corner
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

switch $::env(PARASITICS) {
  spef      { read_spef $::env(SPEF) }
  extract   { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing }
  placement { estimate_parasitics -placement }
  groute    {
    foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route
    estimate_parasitics -global_routing
  }
  default   { error "clock_groups: PARASITICS must be spef, extract, placement or groute" }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Cells from the clock pin up to the column or tap, nearest first
proc clock_cells {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    lappend cells [$cell getName]
    if {[string match core_clk_column* [$cell getName]] || [string match core_clk_tap* [$cell getName]]} break
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return $cells
}

set block [ord::get_db_block]
set channel [open $::env(CLOCK_REPORT) w]
puts $channel "# $::env(INPUT_DB), $corner, parasitics $::env(PARASITICS); late arrival at the clock pins, ps"
set all [lmap pin [all_registers -clock core_clk -clock_pins] {get_property $pin arrival_max_rise}]
puts $channel [format "%-44s %5d flops, %7.1f to %7.1f, mean %7.1f" "all core_clk registers" [llength $all] \
                 [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
foreach pattern [split $::env(CLOCK_GROUPS) ","] {
  set arrivals {}
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend arrivals $arrival
    dict lappend branches [join [lreverse [clock_cells $inst]] " > "] $arrival
  }
  if {![llength $arrivals]} {
    error "clock_groups: no register matches $pattern"
  }
  puts $channel [format "%-44s %5d flops, %7.1f to %7.1f, mean %7.1f" $pattern [llength $arrivals] \
                   [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  dict for {branch times} $branches {
    puts $channel [format "    %4d flops, mean %7.1f  %s" [llength $times] \
                     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $branch]
  }
}
close $channel
