# ============================================================================
# hold_chain_paths.tcl    Hold path behind every chain of hold buffers
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views FF
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# Stage that inserted each buffer
set born {}
set map [open $::env(HOLD_STAGES)]
foreach line [split [read $map] "\n"] {
  if {[llength $line] == 2} {
    dict set born {*}$line
  }
}
close $map

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# Chain from its head, and the pins it ends on
proc chain_of {head} {
  set chain [list $head]
  set sinks {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend chain $load
        lappend queue $load
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  list $chain $sinks
}

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_min_rise
}

set channel [open $::env(HOLD_REPORT) w]
puts $channel [format "%-12s %3s %-10s %9s %9s %9s %9s %9s  %s" \
                 head size stage launch capture skew slack chain "startpoint -> endpoint"]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "" && [is_hold [$driver getInst]]} continue
  lassign [chain_of $inst] chain sinks
  set stages [lsort -unique [lmap cell $chain {dict get $born [$cell getName]}]]

  # The worst hold path through the chain, and the delay its buffers add
  set ends [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min]
  if {![llength $ends]} {
    puts $channel [format "%-12s %3d %-10s %s" [$inst getName] [llength $chain] [join $stages +] "no timed path: $sinks"]
    continue
  }
  set end [lindex $ends 0]
  set into ""
  set out ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set cell [lindex [split $name /] 0]
    if {[string match hold* $cell]} {
      if {$into eq "" && [string match */A $name]} {
        set into [get_property $point arrival]
      }
      if {[string match */Y $name]} {
        set out [get_property $point arrival]
      }
    }
  }
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set clock_pin [get_property $end endpoint_clock_pin]
  # The startpoint is the launching register's output; ports launch at
  # their reference pin, which the report leaves at 0
  regsub {/(QN|Q)$} $start /CLK launch_pin
  set launch [expr {[llength [get_pins -quiet $launch_pin]] && [string match */CLK $launch_pin] ? [clock_arrival $launch_pin] : 0.0}]
  set capture [expr {$clock_pin ne "" ? [get_property $clock_pin arrival_max_rise] : 0.0}]
  puts $channel [format "%-12s %3d %-10s %9.2f %9.2f %9.2f %9.2f %9.2f  %s -> %s" \
                   [$inst getName] [llength $chain] [join $stages +] $launch $capture \
                   [expr {$capture - $launch}] [get_property $end slack] [expr {$out - $into}] $start $stop]
}
close $channel
