# ============================================================================
# hold_classes.tcl    Hold buffers of a layout by the path they mend
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port above a clock pin, through gates and buffers
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  return unclocked
}

# Cell driving a flop's clock pin
proc leaf_of {flop} {
  set driver [driver_of [[$flop findITerm CLK] getNet]]
  expr {$driver eq "" ? "none" : [[$driver getInst] getName]}
}

# Unit of an instance: its hierarchy without generate indices
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] < 2} {
    return top
  }
  regsub -all {\[\d+\]} [join [lrange $parts 0 end-1] .] "" unit
  regsub -all {\.g_[a-z_]+} $unit "" unit
  expr {$unit eq "" ? "top" : $unit}
}

# Sinks past a chain of hold buffers, and past the buffers and inverters
# that repair put in after them
proc sinks_of {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] "" port
    lappend found [list port $port]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_hold_buffer $inst] || ($depth < 8 && [regexp {^(BUF|INV|HB)} $master] && [$inst findITerm Y] ne "NULL")} {
      set found [concat $found [sinks_of [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

# Source ahead of a chain of hold buffers
proc source_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_hold_buffer $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# ============================================================================
# Classes
# ============================================================================

proc buffers_below {inst} {
  set count 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
      incr count [buffers_below [$iterm getInst]]
    }
  }
  return $count
}

set counts {}
set chains {}
set lines {}
set first_buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue

  # A chain counts once, at its first buffer
  set input [[$inst findITerm A] getNet]
  set driver [driver_of $input]
  if {$driver ne "" && [is_hold_buffer [$driver getInst]]} continue
  incr first_buffers
  lassign [source_of $input] source_kind source
  set classes {}
  foreach sink [sinks_of [[$inst findITerm Y] getNet]] {
    lassign $sink kind object
    if {$kind eq "port"} {
      lappend classes "output port $object"
      continue
    }
    set cell [$object getInst]
    set pin [[$object getMTerm] getName]
    set master [[$cell getMaster] getName]
    if {[$cell isBlock]} {
      lappend classes "SRAM input $master"
    } elseif {[is_flop $cell] && $pin eq "SI"} {
      set launch ""
      if {$source_kind eq "pin" && [is_flop [$source getInst]]} {
        set launch [$source getInst]
      }
      set clock [clock_of [$cell findITerm CLK]]
      if {$launch eq ""} {
        lappend classes "scan hop $clock from port or logic"
      } elseif {[leaf_of $launch] eq [leaf_of $cell]} {
        lappend classes "scan hop $clock same leaf"
      } else {
        lappend classes "scan hop $clock across leaves"
      }
    } elseif {[is_flop $cell]} {
      lappend classes "functional [clock_of [$cell findITerm CLK]] [unit_of [$cell getName]] $pin"
    } elseif {[string match ICG* $master]} {
      lappend classes "gate enable [clock_of [$cell findITerm CLK]]"
    } else {
      lappend classes "other $master/$pin"
    }
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes {, }]"}]
  set size [buffers_below $inst]
  dict incr counts $class $size
  dict incr chains $class
  lappend lines [format "%-24s %3d  %s" [$inst getName] $size $class]
}

set channel [open $::env(HOLD_REPORT) w]
puts $channel "# hold buffers of $::env(INPUT_DB) by the sinks past each chain of them"
puts $channel [format "%7s %7s  %s" buffers chains class]
set total 0
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%7d %7d  %s" $count [dict get $chains $class] $class]
  incr total $count
}
puts $channel [format "%7d %7d  total" $total $first_buffers]
puts $channel ""
puts $channel [join $lines "\n"]
close $channel
