# ============================================================================
# cts.tcl    Clock trees, SRAM clocks and timing repair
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
# core_clk trunk and columns
# ============================================================================

# Buffers stand only in rows, so the distribution follows the floorplan:
# the pin channels of the four bank pairs carry one column each, and the
# row just north of the SRAMs carries the span between them.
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
set span_y [expr {[lindex $pairs 0 2] / double($dbu) + $::env(MACRO_HALO) + 1}]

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

# Trunk from the west pin through the first channel to the middle of the
# die, which drives the four columns. A span buffer over each half cost a
# stage of about 30 ps at SS (run 9) for wires of at most 81 um.
set trunk_net  [buffer_stage $trunk core_clk_trunk_0 [lindex $channels 0] $pin_y $clock_net]
set middle_x   [expr {([lindex $channels 1] + [lindex $channels 2]) / 2}]
set centre_net [buffer_stage $trunk core_clk_trunk_1 $middle_x $span_y $trunk_net]

set columns {}
foreach column_x $channels {
  set column [llength $columns]
  lappend columns [list $column_x [buffer_stage $trunk core_clk_column_$column $column_x $pin_y $centre_net]]
}

# Each former load of the pin goes to its nearest column
foreach iterm $clock_loads {
  lassign [centre_of $iterm] x y
  set best ""
  set best_distance 1e9
  foreach column $columns {
    lassign $column column_x column_net
    set distance [expr {abs($x - $column_x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $column_net
    }
  }
  $iterm connect $best
}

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

# A column spans the die, so its free flops get one chain of stand-ins for
# each band of the floorplan, next to the flops they drive
set sram_bottom [expr {[lindex $pairs 0 3] / double($dbu)}]
set sram_top    [expr {[lindex $pairs 0 2] / double($dbu)}]
set band_edges  [list $sram_bottom [expr {($sram_bottom + $sram_top) / 2}] $sram_top]

proc band_of {iterm} {
  global band_edges
  set y [lindex [centre_of $iterm] 1]
  set band 0
  foreach edge $band_edges {
    if {$y > $edge} {
      incr band
    }
  }
  return $band
}

set tree_nets {}
dict for {net depth} [clock_nets_below $clock_net] {
  set name [string map {\\ "" [ _ ] _ . _ $ _} [$net getName]]
  if {[regexp {^core_clk(_trunk|_span|$)} $name]} continue
  set flops [flops_on $net]
  if {[llength $flops] && $depth < $leaf_depth} {
    set bands {}
    foreach iterm $flops {
      dict lappend bands [expr {$depth == 0 ? [band_of $iterm] : 0}] $iterm
    }
    dict for {band members} $bands {
      lappend tree_nets [stand_in_stages $net $members [expr {$leaf_depth - $depth}] ${name}_band${band} \
                           $::env(CLOCK_STAND_IN_BUFFER)]
    }
  }
  lappend tree_nets $net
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

# The core and hclk trees take LVT cells, the lane trees SLVT. Run 9's
# SLVT core tree leaked 1.18 mW of the 3.50 mW idle power at SS.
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

# Each SRAM clock pin joins the ungated net of its own clock whose arrival
# lies nearest the SRAM lead ahead of the mean arrival at its registers,
# among the nets driven within reach. Where the registers around an SRAM
# are all gated, the reach is doubled once.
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
  set best ""
  for {set limit $reach} {$best eq "" && $limit <= 2 * $reach} {set limit [expr {2 * $limit}]} {
    set best_error 1e9
    dict for {net depth} [clock_nets_below $root] {
      if {$depth > 0 || [regexp {^core_clk(_trunk|_span|$)} [$net getName]]} continue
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
  if {$best eq ""} {
    error "clock tree: no ungated clock net within [expr {2 * $reach}] um of [$sram getName]"
  }
  $iterm connect $best
  lappend sram_report [list [$sram getName] [[$iterm getMTerm] getName] [$best getName] $target]
}

estimate_parasitics -placement
foreach entry $sram_report {
  lassign $entry name pin net target
  set reached [arrival [get_pins "$name/$pin"]]
  puts [format "SRAM clock %-48s %-5s on %-40s lead %6.1f ps" $name $pin $net [expr {$target + $lead - $reached}]]
}

# ============================================================================
# Timing repair after the tree
# ============================================================================

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew

save_stage 8_cts
