# ============================================================================
# metal_route.tcl    Routes of a metal-only change, others held
# ============================================================================

# The router moves neighbour wires and clock trunks to make way, and wire
# types and dont_touch do not stop it. So this session is a scratch copy:
# every held net becomes a special net with its wires as special shapes,
# which the router keeps and avoids. A net that only gains pins keeps its
# wires the same way, and only the pins it gains and its nearest old pin are
# left on it, so that the router draws just the branch. The routes of the
# changed nets are then spliced into the patched layout.

source $::env(FLOW_DIR)/load.tcl

read_views
read_def $::env(PATCHED_DEF)
source $::env(METAL_PATCH)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_by_name {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "metal: no $kind named $name"
}

# ============================================================================
# Changed nets and the area they reach
# ============================================================================

set routed {}
foreach name [concat $metal_new_nets $metal_full_nets] {
  dict set routed [[find_by_name net $name] getName] full
}
foreach item $metal_branch_nets {
  dict set routed [[find_by_name net [lindex $item 0]] getName] branch
}

set margin [expr {round($::env(METAL_HOLD_MARGIN) * $dbu)}]
set area_x0 1e12
set area_y0 1e12
set area_x1 -1e12
set area_y1 -1e12
dict for {name how} $routed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set area_x0 [expr {min($area_x0, [$box xMin] - $margin)}]
    set area_y0 [expr {min($area_y0, [$box yMin] - $margin)}]
    set area_x1 [expr {max($area_x1, [$box xMax] + $margin)}]
    set area_y1 [expr {max($area_y1, [$box yMax] + $margin)}]
  }
}
puts "metal: [dict size $routed] nets to route, held wires kept within\
  [format %.1f [expr {$area_x0 / $dbu}]] [format %.1f [expr {$area_y0 / $dbu}]]\
  [format %.1f [expr {$area_x1 / $dbu}]] [format %.1f [expr {$area_y1 / $dbu}]] um"

# ============================================================================
# Held wires become special shapes
# ============================================================================

proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - ([$via_box xMin] + [$via_box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - ([$via_box yMin] + [$via_box yMax]) / 2}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

proc near_area {net} {
  global area_x0 area_y0 area_x1 area_y1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set box [$wire getBBox]
  if {$box eq "NULL" || $box eq ""} {
    return 1
  }
  return [expr {[$box xMax] >= $area_x0 && [$box xMin] <= $area_x1 && [$box yMax] >= $area_y0 && [$box yMin] <= $area_y1}]
}

set held 0
set held_shapes 0
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  if {[near_area $net]} {
    incr held_shapes [hold_wire $net]
    incr held
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  $net setSpecial
}
puts "metal: $held nets held with $held_shapes shapes, $dropped far nets left out of this session"

# Branch nets keep their wires, and a block pin on the nearest of their old
# wires within the routing layers stands for them: an old cell pin under its
# own via and its neighbours' wires can have no access left
set routing_layers {}
lassign [split $::env(METAL_LAYERS) -] bottom top
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $bottom} { set inside 1 }
  if {$inside} { lappend routing_layers [$layer getName] }
  if {[$layer getName] eq $top} { set inside 0 }
}

# The branch must end on a vertex of the old wires, a wire's end or a via,
# so that it joins them at a point of their path and not in the middle of a
# wire or on a patch. Points above a via to a layer outside the routing
# layers, a cell pin's, are left out: a branch there meets the pin's
# neighbours on M1.
proc wire_vertices {net} {
  global routing_layers
  set wire [$net getWire]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set points {}
  set below {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shapes isPatch]} continue
    set box [$shape getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set vx [expr {($x0 + $x1) / 2 - ([$via_box xMin] + [$via_box xMax]) / 2}]
      set vy [expr {($y0 + $y1) / 2 - ([$via_box yMin] + [$via_box yMax]) / 2}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[lsearch -exact $routing_layers [$layer getName]] < 0} {
          dict set below "$vx $vy" 1
        } else {
          lappend points [list $layer $vx $vy]
        }
      }
    } else {
      set layer [$shape getTechLayer]
      if {[lsearch -exact $routing_layers [$layer getName]] < 0} continue
      set width [$layer getWidth]
      if {$y1 - $y0 == $width} {
        set yc [expr {($y0 + $y1) / 2}]
        lappend points [list $layer [expr {$x0 + $width / 2}] $yc] [list $layer [expr {$x1 - $width / 2}] $yc]
      } elseif {$x1 - $x0 == $width} {
        set xc [expr {($x0 + $x1) / 2}]
        lappend points [list $layer $xc [expr {$y0 + $width / 2}]] [list $layer $xc [expr {$y1 - $width / 2}]]
      }
    }
  }
  set kept {}
  foreach point $points {
    lassign $point layer px py
    if {![dict exists $below "$px $py"]} {
      lappend kept $point
    }
  }
  return $kept
}

# Vertices by distance, where a point counts 1.5 um farther for each layer
# below the top routing layer: the low layers are crowded with the ways
# into cell pins. Where the router finds no way to the nearest, the branch
# is routed again to the next one.
set attach_penalty [expr {round(1.5 * $dbu)}]

proc attach_points {vertices x y} {
  global attach_penalty routing_layers
  set ranked {}
  foreach point $vertices {
    lassign $point layer px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    set below_top [expr {[llength $routing_layers] - 1 - [lsearch -exact $routing_layers [$layer getName]]}]
    incr d [expr {$below_top * $attach_penalty}]
    lappend ranked [list $d $layer $px $py]
  }
  set chosen {}
  set places {}
  foreach point [lsort -integer -index 0 $ranked] {
    lassign $point d layer px py
    if {[dict exists $places "$px $py"]} continue
    dict set places "$px $py" 1
    lappend chosen $point
  }
  return $chosen
}

proc place_attach {net name point} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    odb::dbBTerm_destroy $bterm
  }
  lassign $point d layer px py
  set half [expr {[$layer getWidth] / 2}]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
  $bpin setPlacementStatus FIRM
}

set attach_count 0
set candidates {}
set attach_names {}
foreach item $metal_branch_nets {
  lassign $item name attach_inst attach_pin
  set net [find_by_name net $name]
  set old [$net getITerms]
  set vertices [wire_vertices $net]
  hold_wire $net
  incr attach_count
  set keep {}
  foreach connection $metal_connections {
    lassign $connection inst_name pin net_name
    if {$net_name eq $name} {
      dict set keep "$inst_name/$pin" 1
    }
  }
  set sum_x 0
  set sum_y 0
  set gained 0
  foreach iterm $old {
    set key "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $keep $key]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr gained
    } else {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  if {$gained == 0} {
    error "metal: branch net $name gains no pin"
  }
  set points [attach_points $vertices [expr {$sum_x / $gained}] [expr {$sum_y / $gained}]]
  if {$points eq ""} {
    error "metal: branch net $name has no wire on $::env(METAL_LAYERS)"
  }
  dict set candidates $name $points
  dict set attach_names $name metal_attach_$attach_count
  place_attach $net metal_attach_$attach_count [lindex $points 0]
}
# Nets routed anew lose their old wires
foreach name $metal_full_nets {
  set net [find_by_name net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal $::env(METAL_LAYERS) -clock $::env(METAL_LAYERS)
set drc_report $::env(BUILD_DIR)/reports/metal_route_drc.rpt
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  global_route -allow_congestion
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas \
    -output_drc $drc_report -verbose 1

  set unrouted {}
  dict for {name how} $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {$unrouted eq ""} break
  puts "metal: round $attempt left [llength $unrouted] nets without wires: $unrouted"
  foreach name $unrouted {
    set plain [string map {\\ ""} $name]
    if {![dict exists $candidates $plain] || [llength [dict get $candidates $plain]] < 2} {
      error "metal: net $name has no wires and no other attach point"
    }
    dict set candidates $plain [lrange [dict get $candidates $plain] 1 end]
    place_attach [$block findNet $name] [dict get $attach_names $plain] [lindex [dict get $candidates $plain] 0]
  }
}
if {$unrouted ne ""} {
  error "metal: nets without wires after $attempts rounds: $unrouted"
}

set attach_lines {}
dict for {name points} $candidates {
  lassign [lindex $points 0] d layer px py
  lappend attach_lines "$name [$layer getName] $px $py"
}
set channel [open $::env(BUILD_DIR)/reports/metal_attach.txt w]
puts $channel [join $attach_lines "\n"]
close $channel

write_def $::env(ROUTED_DEF)
