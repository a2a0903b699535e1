# ============================================================================
# cts.tcl    Clock trees and SRAM clocks
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views {SS FF}
set_wire_values
read_constraints $::env(SDC_FUNC)

# Clock wires are priced as M5, the layer that the trees are routed on
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc new_buffer {master_name name x y} {
  global block db dbu
  set cell [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# Nets get their own suffix, since a netlist may not give a net and a cell
# one name
proc new_net {name} {
  global block
  odb::dbNet_create $block ${name}_net
}

proc centre_of {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock tree: no net on port $name"
  }
  $bterm getNet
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

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of or behind their registers. They come off before the tree and are
# hung on it afterwards at a chosen arrival.
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        lappend sram_pins $iterm $net
        $iterm disconnect
      }
    }
  }
}
if {[llength $sram_pins] != 32} {
  error "clock tree: found [expr {[llength $sram_pins] / 2}] SRAM clock pins, not 16"
}

# ============================================================================
# Clock gates
# ============================================================================

# The RTL instantiates the smallest gate. A group gate drives up to 64
# flops, so every gate takes a stronger and faster cell with about the same
# clock pin load, which spares the builder a level of buffers under it.
# Lane gates sit right on a lane clock pin's net and take the lane cell.
set lane_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set master $::env(CLOCK_GATE_CELL)
  foreach bterm [[[$inst findITerm CLK] getNet] getBTerms] {
    if {[$bterm getName] in $lane_clocks} {
      set master $::env(CLOCK_LANE_GATE_CELL)
    }
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
  }
}

# ============================================================================
# core_clk trunk, columns and band taps
# ============================================================================

# Buffers stand only in rows, so the distribution follows the floorplan:
# the pin channels of the four bank pairs carry one column each, and each
# column feeds taps in every band, so that the north and south bands with
# the port registers are reached as early as the middle one. Run 12's
# columns ran to the band edges and reached the north band two builder
# stages later.
set pairs [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMax] [$box yMin]
}]]
set channels {}
foreach {left right} $pairs {
  lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $dbu}]
}
if {[llength $channels] != 4} {
  error "clock tree: found [llength $channels] bank channels, not 4"
}
set span_y      [expr {[lindex $pairs 0 2] / double($dbu) + $::env(MACRO_HALO) + 1}]
set sram_bottom [expr {[lindex $pairs 0 3] / double($dbu)}]
set sram_top    [expr {[lindex $pairs 0 2] / double($dbu)}]

set clock_net   [port_net core_clk]
set clock_loads [loads_of $clock_net]
foreach iterm $clock_loads {
  $iterm disconnect
}

proc buffer_stage {master name x y input} {
  set cell [new_buffer $master $name $x $y]
  set output [new_net $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  return $output
}

set bterm_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y     [expr {([$bterm_box yMin] + [$bterm_box yMax]) / 2.0 / $dbu}]
set trunk     $::env(CLOCK_TRUNK_BUFFER)
set core_box  [$block getCoreArea]
set core_y0   [expr {[$core_box yMin] / double($dbu)}]
set core_y1   [expr {[$core_box yMax] / double($dbu)}]

# Trunk from the west pin through the first channel to the middle of the
# die, which drives the four columns
set trunk_net  [buffer_stage $trunk core_clk_trunk_0 [lindex $channels 0] $pin_y $clock_net]
set middle_x   [expr {([lindex $channels 1] + [lindex $channels 2]) / 2}]
set centre_net [buffer_stage $trunk core_clk_trunk_1 $middle_x $span_y $trunk_net]

# The south taps stand above the lane regions, the north ones in the
# middle of the north band. There a column has a tap on each side of its
# channel. In the middle band only the channel has rows, and the column
# has a tap in each third of it.
set south_y    [expr {($core_y0 + $::env(LANE_REGION_HEIGHT) + $sram_bottom) / 2}]
set north_y    [expr {($sram_top + $core_y1) / 2}]
set tap_offset [expr {([lindex $channels 1] - [lindex $channels 0]) / 4}]
set third      [expr {($sram_top - $sram_bottom) / 3}]
set tap_places {}
set columns {}
set north_columns {}
set column 0
foreach column_x $channels {
  dict set columns $column [buffer_stage $trunk core_clk_column_$column $column_x $pin_y $centre_net]
  dict set north_columns $column [buffer_stage $::env(CLOCK_NORTH_COLUMN_BUFFER) core_clk_column_${column}_north \
                                    $column_x $north_y $centre_net]
  foreach {band index x y} [list \
      0 0 [expr {$column_x - $tap_offset}] $south_y \
      0 1 [expr {$column_x + $tap_offset}] $south_y \
      1 0 $column_x [expr {$sram_bottom + $third / 2}] \
      1 1 $column_x [expr {$sram_bottom + 3 * $third / 2}] \
      1 2 $column_x [expr {$sram_bottom + 5 * $third / 2}] \
      2 0 [expr {$column_x - $tap_offset}] $north_y \
      2 1 [expr {$column_x + $tap_offset}] $north_y] {
    dict set tap_places "$column $band $index" [list $x $y]
  }
  incr column
}

# Each channel has a second column buffer in the north band. With one
# column buffer a channel, column 1 drove exactly the fanout limit of 32
# loads (review S-2), and a new placement could take it over. The north
# column takes the north band's gate copies and taps.
proc column_net {column band} {
  global columns north_columns
  dict get [expr {$band == 2 ? $north_columns : $columns}] $column
}

proc region_of {x y} {
  global channels sram_bottom sram_top third
  set column 0
  set best 1e9
  for {set index 0} {$index < [llength $channels]} {incr index} {
    set distance [expr {abs($x - [lindex $channels $index])}]
    if {$distance < $best} {
      set best $distance
      set column $index
    }
  }
  set band [expr {$y < $sram_bottom ? 0 : ($y > $sram_top ? 2 : 1)}]
  if {$band == 1} {
    set index [expr {min(2, int(($y - $sram_bottom) / $third))}]
  } else {
    set index [expr {$x > [lindex $channels $column] ? 1 : 0}]
  }
  list $column $band $index
}

# A tap is built for a region only once a load needs it
set taps {}
proc tap_of {x y} {
  global taps tap_places
  set region [region_of $x $y]
  if {![dict exists $taps $region]} {
    lassign [dict get $tap_places $region] tap_x tap_y
    dict set taps $region [buffer_stage $::env(CLOCK_TAP_BUFFER) core_clk_tap_[join $region _] $tap_x $tap_y \
                             [column_net {*}[lrange $region 0 1]]]
  }
  dict get $taps $region
}

# Each former load of the pin goes to the column of its region, and each
# flop among them on to the tap of its region
foreach iterm $clock_loads {
  lassign [centre_of $iterm] x y
  if {[is_gate [$iterm getInst]]} {
    $iterm connect [column_net {*}[lrange [region_of $x $y] 0 1]]
  } else {
    $iterm connect [tap_of $x $y]
  }
}

# ============================================================================
# Gates split by region
# ============================================================================

proc is_gate_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc move_to_centre {inst members} {
  global dbu
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  list $x $y
}

# Loads of a net, by region and row, in parts of at most the given size
# along x
proc parts_of {loads limit} {
  set regions {}
  foreach iterm $loads {
    lassign [centre_of $iterm] x y
    set row [expr {int($y / $::env(CLOCK_PART_HEIGHT))}]
    dict lappend regions [concat [region_of $x $y] $row] [list $iterm $x $y]
  }
  set parts {}
  dict for {region members} $regions {
    set members [lsort -real -index 1 $members]
    set count [llength $members]
    set size [expr {($count + (($count + $limit - 1) / $limit) - 1) / (($count + $limit - 1) / $limit)}]
    for {set first 0} {$first < $count} {incr first $size} {
      lappend parts [lrange $members $first [expr {$first + $size - 1}]]
    }
  }
  return $parts
}

# A gate whose loads lie in several regions, or that has more loads than
# the limit, gets a copy for each part, next to its loads. The copies share
# the enable and test enable nets.
set copies 0
proc split_gate {gate limit to_tap} {
  global block copies
  set output [[$gate findITerm GCLK] getNet]
  set index 0
  foreach part [parts_of [loads_of $output] $limit] {
    if {$index == 0} {
      set cell $gate
    } else {
      set name "[$gate getName]_part$index"
      set cell [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net [string map {\\ "" [ _ ] _ . _ $ _} $name]]
      [$cell findITerm GCLK] connect $net
      foreach member $part {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $net
      }
      incr copies
    }
    lassign [move_to_centre $cell $part] x y
    if {$to_tap} {
      set clock_pin [$cell findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [tap_of $x $y]
    }
    incr index
  }
}

# A unit gate gets a copy for each column and band that its loads reach,
# and for each further group of parts there, on the column's net at the
# height of those loads. Below the copy, each
# part of its loads gets a buffer next to it, so that in idle the clock
# stops at the copy. Hanging every part on a tap instead left 351 gate clock
# pins running in idle and raised the idle clock power from 1.70 to
# 2.20 mW at SS (run 13).
proc split_unit_gate {gate} {
  global block channels copies region_buffers dbu
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach part [parts_of [loads_of $output] $::env(CLOCK_GATE_FANOUT)] {
    set sum_x 0
    set sum_y 0
    foreach member $part {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    lassign [region_of $x $y] column band
    dict lappend groups "$column $band" [list $part $x $y]
  }
  set chunks {}
  dict for {key parts} $groups {
    set parts [lsort -real -index 1 $parts]
    set count [llength $parts]
    set pieces [expr {($count + $::env(CLOCK_GATE_FANOUT) - 1) / $::env(CLOCK_GATE_FANOUT)}]
    set size [expr {($count + $pieces - 1) / $pieces}]
    for {set first 0} {$first < $count} {incr first $size} {
      lappend chunks [list $key [lrange $parts $first [expr {$first + $size - 1}]]]
    }
  }
  set name [string map {\\ "" [ _ ] _ . _ $ _} [$gate getName]]
  set index 0
  foreach chunk $chunks {
    lassign $chunk key parts
    lassign $key column band
    if {$index == 0} {
      set cell $gate
      set net $output
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
      foreach pin {ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net ${name}_part$index]
      [$cell findITerm GCLK] connect $net
      incr copies
    }
    set clock_pin [$cell findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [column_net $column $band]
    set sum_y 0
    set part_index 0
    foreach entry $parts {
      lassign $entry part x y
      set buffer_net [buffer_stage $::env(CLOCK_REGION_BUFFER) ${name}_${index}_$part_index $x $y $net]
      foreach member $part {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $buffer_net
      }
      set sum_y [expr {$sum_y + $y}]
      incr part_index
      incr region_buffers
    }
    $cell setLocation [expr {round([lindex $channels $column] * $dbu)}] [expr {round($sum_y / [llength $parts] * $dbu)}]
    $cell setPlacementStatus PLACED
    incr index
  }
}

# Group gates first, by their flops, then the gates on the columns by their
# loads, which the group gate copies have joined
set column_nets [concat [dict values $columns] [dict values $north_columns]]
set top_gates {}
set group_gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock in $column_nets} {
    lappend top_gates $inst
  } elseif {[is_gate_output $clock]} {
    lappend group_gates $inst
  }
}
foreach gate $group_gates {
  split_gate $gate $::env(CLOCK_LEAF_FLOPS) 0
}
set region_buffers 0
foreach gate $top_gates {
  set unit_gate 0
  foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
    if {[is_gate [$iterm getInst]]} {
      set unit_gate 1
    }
  }
  if {$unit_gate} {
    split_unit_gate $gate
  } else {
    split_gate $gate $::env(CLOCK_LEAF_FLOPS) 1
  }
}
puts "clock tree: [dict size $taps] taps, $region_buffers region buffers"
puts "clock tree: [llength $top_gates] column gates, [llength $group_gates] group gates, $copies copies"

# ============================================================================
# Equal gate depth
# ============================================================================

# Nets of a clock network below a net, each with the number of gates above
# it, through buffers and gates
proc clock_nets_below {net} {
  set found [dict create $net 0]
  set open  [list $net]
  while {[llength $open]} {
    set net  [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
        set depth [expr {[dict get $found $net] + 1}]
      } elseif {[regexp {^BUF} $master]} {
        set out [[$inst findITerm Y] getNet]
        set depth [dict get $found $net]
      } else {
        continue
      }
      if {$out ne "NULL" && ![dict exists $found $out]} {
        dict set found $out $depth
        lappend open $out
      }
    }
  }
  return $found
}

proc flops_on {net} {
  set flops {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![is_gate $inst] && ![regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  return $flops
}

# Most core flops sit behind a unit gate and a group gate. Flops behind
# fewer gates get a buffer in place of each missing gate, so that every
# branch passes the same number of cells before its leaves.
set leaf_depth $::env(CLOCK_GATE_DEPTH)
set stand_ins  0

proc stand_in_stages {net flops count name stand_in} {
  global stand_ins
  set sum_x 0
  set sum_y 0
  foreach iterm $flops {
    lassign [centre_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set driven $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set cell [new_buffer $stand_in ${name}_stage$stage $x $y]
    set next [new_net ${name}_stage$stage]
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $next
    }
    [$cell findITerm A] connect $driven
    [$cell findITerm Y] connect $next
    set driven $next
    incr stand_ins
  }
  return $driven
}

# Free flops get their stand-ins in small groups next to them, each group
# a load like a group gate. Every leaf cell then drives at most a few dozen
# flops close by, and drives them itself, since a builder stage under it
# cost more than the load it took off.
set tree_nets {}
dict for {net depth} [clock_nets_below $clock_net] {
  set flops [flops_on $net]
  if {![llength $flops] || $depth >= $leaf_depth} continue
  set name [string map {\\ "" [ _ ] _ . _ $ _} [$net getName]]
  set index 0
  foreach part [parts_of $flops $::env(CLOCK_STAND_IN_FLOPS)] {
    stand_in_stages $net [lmap member $part {lindex $member 0}] [expr {$leaf_depth - $depth}] \
      ${name}_group$index $::env(CLOCK_STAND_IN_BUFFER)
    incr index
  }
}
puts "clock tree: $stand_ins stand-in buffers for missing gates"

# ============================================================================
# Lane and AHB clocks
# ============================================================================

# Each lane clock, and hclk, gets one strong buffer just inside its pin,
# from which the builder spreads a flat tree over its region. Lane flops
# ahead of the group gates (capture flops, synchronizers) get a stand-in
# buffer, so that the capture flops arrive with the lane's mean.
set core_box   [$block getCoreArea]
set lane_depth $::env(CLOCK_LANE_GATE_DEPTH)
set lane_nets  {}
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  set net [port_net $clock]
  set bterm_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$bterm_box yMin] + [$bterm_box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x * $dbu, [$core_box xMin] + $dbu), [$core_box xMax] - 2 * $dbu) / $dbu}]
  set y [expr {min(max($y * $dbu, [$core_box yMin] + $dbu), [$core_box yMax] - 2 * $dbu) / $dbu}]
  set loads [loads_of $net]
  set root [new_buffer $::env(CLOCK_LANE_ROOT_BUFFER) ${clock}_root $x $y]
  set root_net [new_net ${clock}_root]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  dict for {below depth} [clock_nets_below $root_net] {
    set flops [flops_on $below]
    if {$clock eq "hclk"} {
      lappend tree_nets $below
      continue
    }
    if {[llength $flops] && $depth < $lane_depth} {
      set name [string map {\\ "" [ _ ] _ . _ $ _} [$below getName]]
      lappend lane_nets [stand_in_stages $below $flops [expr {$lane_depth - $depth}] $name \
                           $::env(CLOCK_LANE_STAND_IN_BUFFER)]
    }
    lappend lane_nets $below
  }
}

# ============================================================================
# Trees
# ============================================================================

detailed_placement
estimate_parasitics -placement

# The builder makes the hclk tree in LVT and the lane trees in SLVT. Run
# 9's SLVT core tree leaked 1.18 mW of the 3.50 mW idle power at SS.
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

clock_tree_synthesis \
  -clk_nets [lmap net $lane_nets {$net getName}] \
  -buf_list $::env(CLOCK_LANE_BUFFERS) \
  -root_buf $::env(CLOCK_LANE_TREE_ROOT_BUFFER) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)
set tree_nets [concat $tree_nets $lane_nets]

# The builder starts every listed net with a root buffer of its own. Where
# that buffer drives only a few leaves, the net's own driver, a strong cell
# near its loads, drives them as well, and the buffer only adds a stage.
set roots {}
foreach net $tree_nets {
  set root [$block findInst "clkbuf_0_[$net getName]"]
  if {$root eq "NULL"} continue
  if {[llength [loads_of [[$root findITerm Y] getNet]]] <= $::env(CLOCK_ROOT_TRIM_FANOUT)} {
    lappend roots [$root getName]
  }
}
if {[llength $roots]} {
  remove_buffers {*}$roots
}
puts "clock tree: [llength $roots] root buffers of listed nets removed"

# Hand-made nets of the trees are clock nets too, for the wire estimates
# and the router
proc mark_clock_nets {} {
  global clock_ports
  foreach clock $clock_ports {
    dict for {net depth} [clock_nets_below [port_net $clock]] {
      $net setSigType CLOCK
    }
  }
}
mark_clock_nets

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Single-load taps
# ============================================================================

# A tap runs in idle, so one that drives a single gate or stand-in hands its
# load to the nearest tap of its column that drives more, and goes. In run
# 19 four such taps cost about 46 uW of idle power at SS.
set merged 0
dict for {region net} $taps {
  set loads [loads_of $net]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  lassign [centre_of $load] x y
  set best ""
  set best_distance 1e9
  dict for {other other_net} $taps {
    if {$other eq $region || [lindex $other 0] != [lindex $region 0]} continue
    if {[llength [loads_of $other_net]] < 2} continue
    lassign [dict get $tap_places $other] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $other
    }
  }
  if {$best eq ""} continue
  $load disconnect
  $load connect [dict get $taps $best]
  odb::dbInst_destroy [$block findInst core_clk_tap_[join $region _]]
  odb::dbNet_destroy $net
  dict unset taps $region
  incr merged
}
puts "clock tree: $merged single-load taps merged, [dict size $taps] taps left"

# ============================================================================
# Leaf balance
# ============================================================================

# The builder balances no listed net against another, and sign-off holds
# the registers of every port path to within 5% of the period of the mean
# arrival of their clock. Each core_clk leaf driver whose flops arrive
# early gets a chain of small buffers ahead of it, in whole steps that stay
# short of the clock's mean, so no leaf is pushed past it. The lane trees
# are left alone, since their capture flops would then pass 150 ps.
source $::env(FLOW_DIR)/clock_balance.tcl

set pads [pad_leaves core_clk [all_registers -clock core_clk -clock_pins] "" 2 \
            {estimate_parasitics -placement} core_clk_pad]

puts "clock tree: $pads pad buffers"
mark_clock_nets
estimate_parasitics -placement

# ============================================================================
# SRAM clocks on the register tree
# ============================================================================

# Late arrival at SS: with both corners loaded the early one is FF's
proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# Clock pins of the flops that drive an SRAM's inputs, through buffers
proc driving_flops {sram clock} {
  set clocks {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set hop 0} {$hop < 6} {incr hop} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      set pin "[$driver getName]/CLK"
      if {[regexp {^(SDF|DFF)} $master] && $clock in [lmap found [get_property [get_pins $pin] clocks] {get_name $found}]} {
        dict set clocks $pin 1
      }
      break
    }
  }
  dict keys $clocks
}

# A lane clock pin of an SRAM joins the ungated net of its clock whose
# arrival lies nearest the SRAM lead ahead of the mean arrival at its
# registers, among the nets driven within reach. Where the registers
# around an SRAM are all gated, the reach is doubled once.
set lead  $::env(SRAM_CLOCK_LEAD)
set reach $::env(SRAM_CLOCK_REACH)
set sram_report {}
foreach {iterm root} $sram_pins {
  set sram [$iterm getInst]
  set clock [[lindex [$root getBTerms] 0] getName]
  set flops [driving_flops $sram $clock]
  if {![llength $flops]} {
    error "clock tree: no register drives [$sram getName]"
  }
  set total 0.0
  foreach name $flops {
    set total [expr {$total + [arrival [get_pins $name]]}]
  }
  set target [expr {$total / [llength $flops] - $lead}]

  set pin_box [$iterm getBBox]
  set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  # A bank SRAM gets a buffer of its own at its clock pin, fed from the
  # column of its pair's channel, so that it arrives about two stages ahead
  # of the leaf gates. The SRAM inputs need 50 ps of hold, and fed from the
  # tap one stage later they took about 200 hold buffers on the placed
  # tree, while their setup had over 400 ps to spare (run 16). One buffer
  # shared by the two SRAMs of a pair led by 25 ps less and took 315 hold
  # buffers on the routed block, against 90 with a buffer each. The column
  # nets then drive up to 32 loads, the fanout limit, so a lane SRAM's
  # core_clk pin stays on the tap of its region.
  set best ""
  set name [string map {\\ "" [ _ ] _ . _ $ _} [$sram getName]]_clock
  if {$clock eq "core_clk" && [[$sram getMaster] getName] eq "fakeram_256x128"} {
    set best [buffer_stage $::env(CLOCK_STAND_IN_BUFFER) $name $sram_x $sram_y \
                [column_net {*}[lrange [region_of $sram_x $sram_y] 0 1]]]
  } elseif {$clock eq "core_clk"} {
    set best [buffer_stage $::env(CLOCK_STAND_IN_BUFFER) $name $sram_x $sram_y [tap_of $sram_x $sram_y]]
  } else {
    for {set limit $reach} {$best eq "" && $limit <= 2 * $reach} {set limit [expr {2 * $limit}]} {
      set best_error 1e9
      dict for {net depth} [clock_nets_below $root] {
        if {$depth > 0} continue
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver eq ""} continue
        lassign [centre_of $driver] x y
        if {abs($x - $sram_x) + abs($y - $sram_y) > $limit} continue
        set error [expr {abs([arrival [get_pins "[[$driver getInst] getName]/Y"]] - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best $net
        }
      }
    }
  }
  if {$best eq ""} {
    error "clock tree: no ungated clock net within [expr {2 * $reach}] um of [$sram getName]"
  }
  $iterm connect $best
  lappend sram_report [list [$sram getName] [[$iterm getMTerm] getName] [$best getName] $target]
}

# The columns drive the gate copies, the taps and the bank SRAM clocks by
# themselves, so each stays within the constraints' fanout limit
foreach {name nets} [list column $columns "north column" $north_columns] {
  dict for {column net} $nets {
    set count [llength [loads_of $net]]
    if {$count > $::env(CLOCK_MAX_FANOUT)} {
      error "clock tree: $name $column drives $count loads, more than $::env(CLOCK_MAX_FANOUT)"
    }
    puts "clock tree: $name $column drives $count loads"
  }
}

estimate_parasitics -placement
foreach entry $sram_report {
  lassign $entry name pin net target
  set reached [arrival [get_pins "$name/$pin"]]
  puts [format "SRAM clock %-48s %-5s on %-40s lead %6.1f ps" $name $pin $net [expr {$target + $lead - $reached}]]
}

detailed_placement
check_placement -verbose

save_stage 8_cts
