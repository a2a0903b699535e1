# ============================================================================
# scan_order.tcl    Scan chains restitched by clock leaf
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views {SS FF}
set_wire_values
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# ============================================================================
# Clock leaves
# ============================================================================

# The cells above a clock pin up to the port, nearest first
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 48} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $path]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan order: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    lappend path $cell
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "scan order: clock net [$net getName] is driven by $master"
    }
  }
  error "scan order: clock tree deeper than 48 levels"
}

# Each scan flop by its clock, its leaf (the cell on its clock pin) and the
# branch of the tree that the leaf hangs on. The branches are the cells
# below the first cell of the tree that drives more than one branch: the
# four columns of core_clk, and the first tree level of the other clocks.
set domains {}
set paths   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue

  # Spare registers have their clock tied until a change uses them
  if {[string match spare_* [$inst getName]]} continue
  lassign [clock_path [$inst findITerm CLK]] clock path
  dict lappend domains $clock $inst
  dict set paths $inst $path
}

set known {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
foreach clock [dict keys $domains] {
  if {$clock ni $known} {
    error "scan order: scan flops on unexpected clock $clock"
  }
}

proc branch_cells {flops} {
  global paths
  set below {}
  foreach flop $flops {
    set path [lreverse [dict get $paths $flop]]
    for {set level 0} {$level < [llength $path] - 1} {incr level} {
      dict set below [lindex $path $level] [lindex $path [expr {$level + 1}]] 1
    }
  }
  set path [lreverse [dict get $paths [lindex $flops 0]]]
  foreach cell $path {
    if {[dict exists $below $cell] && [dict size [dict get $below $cell]] > 1} {
      return [dict keys [dict get $below $cell]]
    }
  }
  error "scan order: clock tree of [[lindex $flops 0] getName] never branches"
}

# ============================================================================
# Order
# ============================================================================

set tolerance $::env(SCAN_ORDER_TOLERANCE)

proc nearest_first {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e12
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set entry [lindex $items $best]
    lappend order $entry
    lassign $entry x y
    set items [lreplace $items $best $best]
  }
  return $order
}

# The chains follow the tree from its root: each cell's subtree is taken
# whole before the next one, so that most hops between leaves share every
# clock cell but the leaves themselves. A hop whose two leaves part higher
# up carries the derate of both parted paths as pessimism. Below each cell
# its subtrees go from the latest mean clock arrival to the earliest, in
# steps of the tolerance, so that such a hop launches no earlier than it
# captures. Subtrees within one step, and the flops of each leaf, go
# nearest first.
#
# The first flop of a domain is a port register (scan_in), which sign-off
# holds near the mean arrival. Started on the latest leaf, the first chain
# began at 343 ps at SS, about 30 ps after any other port register, and the
# ECO padded 697 leaves up towards it (run 16). So along the first path
# down the tree each cell takes first the subtree nearest the mean, and
# the rest from late to early.
proc subtree_order {node x y first} {
  global children members tolerance summary domain_mean
  if {![dict exists $children $node]} {
    set order {}
    foreach member [nearest_first [dict get $members $node] $x $y] {
      lassign $member x y flop
      lappend order $flop
    }
    return [list $order $x $y]
  }
  set order {}
  set rest [dict keys [dict get $children $node]]
  if {$first} {
    set lead ""
    set best_gap 1e12
    foreach child $rest {
      set gap [expr {abs([lindex [dict get $summary $child] 4] - $domain_mean)}]
      if {$gap < $best_gap} {
        set lead $child
        set best_gap $gap
      }
    }
    lassign [subtree_order $lead $x $y 1] order x y
    set rest [lsearch -all -inline -not -exact $rest $lead]
  }
  set steps {}
  foreach child $rest {
    lassign [dict get $summary $child] child_x child_y arrival
    dict lappend steps [expr {int(floor(-$arrival / $tolerance))}] [list $child_x $child_y $child]
  }
  foreach step [lsort -integer [dict keys $steps]] {
    foreach entry [nearest_first [dict get $steps $step] $x $y] {
      lassign [subtree_order [lindex $entry 2] $x $y 0] part x y
      set order [concat $order $part]
    }
  }
  return [list $order $x $y]
}

# Mean position of every subtree, and the mean clock arrival of its flops
# early at FF, where hold binds, and late at SS, where sign-off holds the
# port registers near the mean
proc summarise {node} {
  global children members summary
  if {![dict exists $children $node]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member [dict get $members $node] {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength [dict get $members $node]]
    set pin [get_pins "[[lindex [dict get $members $node] 0 2] getName]/CLK"]
    set arrival [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set summary $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $arrival $count $late]
    return
  }
  set sum_x 0.0
  set sum_y 0.0
  set sum_arrival 0.0
  set sum_late 0.0
  set count 0
  foreach child [dict keys [dict get $children $node]] {
    summarise $child
    lassign [dict get $summary $child] child_x child_y arrival weight late
    set sum_x [expr {$sum_x + $child_x * $weight}]
    set sum_y [expr {$sum_y + $child_y * $weight}]
    set sum_arrival [expr {$sum_arrival + $arrival * $weight}]
    set sum_late [expr {$sum_late + $late * $weight}]
    incr count $weight
  }
  dict set summary $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_arrival / $count}] $count \
                            [expr {$sum_late / $count}]]
}

proc domain_order {flops} {
  global paths domain_branches children members summary domain_mean
  foreach cell [branch_cells $flops] {
    dict set domain_branches $cell 1
  }
  set children {}
  set members {}
  set summary {}
  set roots {}
  foreach flop $flops {
    set path [dict get $paths $flop]
    set leaf [lindex $path 0]
    dict lappend members "flops of $leaf" [concat [centre_of $flop] $flop]
    dict set children $leaf "flops of $leaf" 1
    for {set level 0} {$level + 1 < [llength $path]} {incr level} {
      dict set children [lindex $path [expr {$level + 1}]] [lindex $path $level] 1
    }
    dict set roots [lindex $path end] 1
  }
  if {[dict size $roots] != 1} {
    error "scan order: the flops of one clock hang on [dict size $roots] tree roots"
  }
  set root [lindex [dict keys $roots] 0]
  summarise $root
  set domain_mean [lindex [dict get $summary $root] 4]
  lindex [subtree_order $root 0.0 0.0 1] 0
}

set domain_branches {}
set chains {}
set core_chains $::env(SCAN_CORE_CHAINS)
set core_order [domain_order [dict get $domains core_clk]]
set core_count [llength $core_order]

# The flops on either side of a cut between chains are port registers as
# well. The ECO pads every leaf up towards the latest port register, so a
# late one costs pads all over the block and an early one only its own.
# Each cut moves by up to the reach from an even split to where the later
# of its two leaves arrives earliest.
proc leaf_lateness {flop} {
  global paths summary domain_mean
  expr {[lindex [dict get $summary "flops of [lindex [dict get $paths $flop] 0]"] 4] - $domain_mean}
}

set reach $::env(SCAN_CUT_REACH)
set cuts {0}
for {set chain 1} {$chain < $core_chains} {incr chain} {
  set even [expr {$chain * $core_count / $core_chains}]
  set best $even
  set best_gap 1e12
  for {set cut [expr {$even - $reach}]} {$cut <= $even + $reach} {incr cut} {
    set gap [expr {max([leaf_lateness [lindex $core_order [expr {$cut - 1}]]], [leaf_lateness [lindex $core_order $cut]])}]
    if {$gap < $best_gap} {
      set best $cut
      set best_gap $gap
    }
  }
  lappend cuts $best
}
lappend cuts $core_count
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [lindex $cuts $chain]
  set last  [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]
  lappend chains [list core_clk [lrange $core_order $first $last]]
}
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  if {![dict exists $domains $clock]} {
    error "scan order: no $clock scan flop"
  }
  lappend chains [list $clock [domain_order [dict get $domains $clock]]]
}

# ============================================================================
# Chain ends
# ============================================================================

# The net that a scan input reaches through its port buffers, and the cell
# that takes the last flop of a chain to its scan output
proc chain_head {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "scan order: scan_in\[$chain\] reaches no scan input"
}

# The tail is cut where the chain's own cells end: from the scan output back
# through buffers and inverters while each one's input net feeds that cell
# alone. Repair may have rebuffered the last flop's output, so that the
# scan output buffer hangs on a net or a cell that functional logic shares;
# such a cell keeps its input, and only the dedicated cells move.
proc chain_tail {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set taker ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set shared [expr {[llength [loads_of $net]] + [llength [$net getBTerms]] != 1}]
    if {[string match SDFH* [[$inst getMaster] getName]] || $shared} {
      if {$taker eq ""} break
      return $taker
    }
    if {![is_buffer $inst]} break
    set taker [$inst findITerm A]
    set net [$taker getNet]
  }
  error "scan order: scan_out\[$chain\] is not driven through its own buffers from a scan flop"
}

set heads {}
set tails {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {flop} {
  global block
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

foreach entry $chains {
  foreach flop [lindex $entry 1] {
    [$flop findITerm SI] disconnect
  }
}

set report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] clock flops
  set previous [lindex $heads $chain]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  set taker [lindex $tails $chain]
  $taker disconnect
  $taker connect $previous
  set last [lindex $flops end]
  [$taker getInst] setLocation {*}[lmap value [centre_of $last] {expr {round($value * $dbu)}}]
  [$taker getInst] setPlacementStatus PLACED
  lappend report [format "%-6d %-9s %6d  %s  %s" $chain $clock [llength $flops] [[lindex $flops 0] getName] [$last getName]]
}

# Buffers of the placement stitch that now drive nothing go
set removed 0
for {set changed 1} {$changed} {} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
puts "scan order: $removed buffers without a load removed"

detailed_placement
check_placement -verbose

# ============================================================================
# Report and checks
# ============================================================================

# Hops by kind: within a leaf, between leaves of one branch, between
# branches; the length is the distance between the two flops
set hops {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] clock flops
  set counts [dict create leaf 0 branch 0 across 0 length 0.0 late 0]
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      set path_a [dict get $paths $previous]
      set path_b [dict get $paths $flop]
      lassign [centre_of $previous] x_a y_a
      lassign [centre_of $flop] x_b y_b
      dict set counts length [expr {[dict get $counts length] + abs($x_a - $x_b) + abs($y_a - $y_b)}]
      if {[lindex $path_a 0] eq [lindex $path_b 0]} {
        dict incr counts leaf
      } else {
        set same 0
        foreach cell $path_a {
          if {[dict exists $domain_branches $cell] && $cell in $path_b} {
            set same 1
          }
        }
        dict incr counts [expr {$same ? "branch" : "across"}]
        set arrival_a [get_property [get_pins "[$previous getName]/CLK"] arrival_min_rise]
        set arrival_b [get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise]
        if {$arrival_b > $arrival_a + $tolerance} {
          dict incr counts late
        }
      }
    }
    set previous $flop
  }
  lappend hops [format "%-6d %-9s %6d %8d %8d %8d %8d %10.0f" $chain $clock [llength $flops] \
                  [dict get $counts leaf] [dict get $counts branch] [dict get $counts across] [dict get $counts late] \
                  [dict get $counts length]]
}

file mkdir $out_dir/reports
set channel [open $out_dir/reports/scan_order.txt w]
puts $channel [format "%-6s %-9s %6s  %s  %s" chain clock flops first last]
puts $channel [join $report "\n"]
close $channel

set channel [open $out_dir/reports/scan_hops.txt w]
puts $channel "# hops within a leaf, between leaves of one branch, between branches, later capture, length um"
puts $channel [format "%-6s %-9s %6s %8s %8s %8s %8s %10s" chain clock flops leaf branch across later length]
puts $channel [join $hops "\n"]
close $channel
puts [join $report "\n"]
puts [join $hops "\n"]

save_stage 9_scan_order
