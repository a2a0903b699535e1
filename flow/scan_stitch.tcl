# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views
set_wire_values

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

# Walks from a clock pin back through clock gates and buffers to the port
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "scan stitch: clock net [$net getName] is driven by $master"
    }
  }
  error "scan stitch: clock tree deeper than 32 levels"
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port_of [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}

# ============================================================================
# Chains
# ============================================================================

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Snake order: bands of 5 um from south to north, run west to east and back
proc snake {insts} {
  global dbu
  set band [expr {5 * $dbu}]
  set keyed {}
  foreach inst $insts {
    set row [expr {[centre_y $inst] / $band}]
    set x   [centre_x $inst]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# The core flops are dealt into equal columns, west to east, one chain each
set core_chains $::env(SCAN_CORE_CHAINS)
if {![dict exists $domains core_clk]} {
  error "scan stitch: no core_clk scan flop"
}
set by_x [lsort -integer -index 0 [lmap inst [dict get $domains core_clk] {list [centre_x $inst] $inst}]]
set core_count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
  set column [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
  lappend chains [list core_clk [snake $column]]
}

# Then one chain for each lane domain, capture flops included, and one for hclk
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no $clock scan flop"
  }
  lappend chains [list $clock [snake [dict get $domains $clock]]]
}

set known [concat core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk]
foreach clock [dict keys $domains] {
  if {$clock ni $known} {
    error "scan stitch: scan flops on unexpected clock $clock"
  }
}

# ============================================================================
# Stitching
# ============================================================================

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc new_cell {master_name name x y} {
  global block db
  set cell [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

set scan_enable [port_net scan_en]
set buffer_cell $::env(SCAN_BUFFER)
set report      {}

set chain 0
foreach entry $chains {
  lassign $entry clock flops
  set count [llength $flops]

  # Shift enable: one buffer for the chain at its centre, from which repair
  # builds the tree
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [centre_x $flop]
    incr sum_y [centre_y $flop]
  }
  set enable_buffer [new_cell $buffer_cell scan_enable_buffer_$chain [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set enable_net    [odb::dbNet_create $block scan_enable_$chain]
  [$enable_buffer findITerm A] connect $scan_enable
  [$enable_buffer findITerm Y] connect $enable_net

  # Scan data: scan_in, then each flop's QN into the next SI
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  # scan_out: the RTL ties it low, so its driver now takes the last QN
  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  set last [lindex $flops end]
  set out_buffer [new_cell $buffer_cell scan_out_buffer_$chain [centre_x $last] [centre_y $last]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  lappend report [format "%-6d %-9s %6d  %s  %s" $chain $clock $count [[lindex $flops 0] getName] [$last getName]]
  incr chain
}

# Tie cells and buffers left without a load by the scan_out change go
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

global_connect
check_supplies

# ============================================================================
# Report and checks
# ============================================================================

file mkdir $out_dir/reports
set channel [open $out_dir/reports/scan_chains.txt w]
puts $channel [format "%-6s %-9s %6s  %s  %s" chain clock flops first last]
foreach line $report {
  puts $channel $line
}
close $channel
puts [join $report "\n"]

read_constraints $::env(SDC_FUNC)
check_constrained

save_stage 5_scan_stitch
