# ============================================================================
# clock_report.tcl    Clock arrivals of a layout at one corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set corner $::env(CORNER)
read_db $::env(INPUT_DB)
read_timing_views $corner
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# A routed layout is extracted, a placed one estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

# ============================================================================
# Arrivals
# ============================================================================

proc middle {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc late_data {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Capture flops of a lane: the flops whose D the rx pins reach through
# their port buffers
proc capture_pins {lane} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^rx_(data|side)$lane\\\[" [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set hop 0} {$hop < 4 && [llength $nets]} {incr hop} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

set report [open $::env(CLOCK_RAW) w]
puts $report "# clock arrivals in ps at $corner, [expr {$routed ? "extracted" : "estimated"}] wires"
set registers 0
set captures  0

foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    puts $report [format "register %s %s %.2f" $clock [get_full_name $pin] [middle $pin]]
    incr registers
  }
}

foreach lane {0 1 2 3} {
  foreach name [capture_pins $lane] {
    set data  [get_pins $name]
    set clock [get_pins "[get_full_name [get_property $data instance]]/CLK"]
    puts $report [format "capture rx_clk%d %s %.2f %.2f" $lane [get_full_name $data] [get_property $clock arrival_max_rise] [late_data $data]]
    incr captures
  }
}

puts $report "end $registers $captures"
close $report
puts "clock report: $registers registers, $captures capture flops at $corner"
