# ============================================================================
# sram_clock_trace.tcl    Bank SRAM clocks against their launching registers
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
set corner $::env(CORNER)
read_timing_views $corner
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# What-if: another cell for the bank SRAM clock buffers, on the same wires
if {[info exists ::env(SRAM_CLOCK_CELL)] && $::env(SRAM_CLOCK_CELL) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match g_bank_*_u_macro_clock [$inst getName]]} {
      if {![replace_cell [$inst getName] $::env(SRAM_CLOCK_CELL)]} {
        error "sram_clock_trace: [$inst getName] cannot take $::env(SRAM_CLOCK_CELL)"
      }
    }
  }
}

switch $::env(PARASITICS) {
  spef      { read_spef $::env(SPEF) }
  extract   { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing }
  placement { estimate_parasitics -placement }
  default   { error "sram_clock_trace: PARASITICS must be spef, extract or placement" }
}

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register behind an SRAM input, through buffers, inverters and delay cells
proc launching_flop {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 12 && $net ne "NULL"} {incr hop} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [expr {[regexp {^(SDF|DFF)} $master] ? $inst : ""}]
  }
  return ""
}

proc leaf_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  expr {$driver eq "" ? "none" : [[$driver getInst] getName]}
}

proc early {pin} { get_property [get_pins $pin] arrival_min_rise }
proc late {pin} { get_property [get_pins $pin] arrival_max_rise }

if {[info exists ::env(PIN_DUMP)]} {
  set dump [open $::env(PIN_DUMP) w]
}
set channel [open $::env(SRAM_REPORT) w]
puts $channel "# $::env(INPUT_DB), $corner, parasitics $::env(PARASITICS); arrivals in ps, SRAM late, registers early"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  set sram_clock [late $name/clk]
  set clock_driver [[driver_of [[$inst findITerm clk] getNet]] getInst]
  set feed [[driver_of [[$clock_driver findITerm A] getNet]] getInst]

  # Launching registers by clock leaf, and the hold slack of each input pin
  set leaves {}
  set slacks {}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin_name $name/[[$iterm getMTerm] getName]
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack eq "" || $slack > 1e6} continue
    incr pins
    lappend slacks $slack
    if {[info exists dump]} {
      puts $dump [format "%s %.2f" $pin_name $slack]
    }
    set flop [launching_flop $iterm]
    if {$flop eq ""} continue
    dict lappend leaves [leaf_of $flop] [early [$flop getName]/CLK]
  }
  set slacks [lsort -real $slacks]
  set under_margin [llength [lmap slack $slacks {if {$slack < $::env(ECO_HOLD_MARGIN)} {set slack} else continue}]]
  set missed [llength [lmap slack $slacks {if {$slack < 0} {set slack} else continue}]]
  set bins {}
  foreach {low high} {-1e9 0 0 10 10 15 15 20 20 30 30 1e9} {
    lappend bins [llength [lmap slack $slacks {if {$slack >= $low && $slack < $high} {set slack} else continue}]]
  }
  puts $channel [format "%-40s clock %7.1f via %s on %s; %d pins, hold worst %6.1f, %d under %s ps, %d missed" \
                   $name $sram_clock [$clock_driver getName] [$feed getName] $pins [lindex $slacks 0] \
                   $under_margin $::env(ECO_HOLD_MARGIN) $missed]
  puts $channel "    slack bins <0, 0-10, 10-15, 15-20, 20-30, 30+ ps: [join $bins {, }]"
  dict for {leaf arrivals} $leaves {
    set first [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "    leaf %-58s %4d pins, launch %7.1f to %7.1f, lead %6.1f" \
                     $leaf [llength $arrivals] $first [tcl::mathfunc::max {*}$arrivals] [expr {$first - $sram_clock}]]
  }
}
close $channel
if {[info exists dump]} {
  close $dump
}
