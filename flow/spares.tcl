# ============================================================================
# spares.tcl    Spare cells for metal-only changes
# ============================================================================

# Sourced after global placement. Each region of the plan gets its clusters
# on an even grid over its rows, every input on the cluster's tie cells and
# every output open.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# Plan
# ============================================================================

set spare_ties    {}
set spare_types   {}
set spare_mixes   {}
set spare_regions {}
set spare_file [open $::env(SPARE_PLAN)]
foreach line [split [read $spare_file] "\n"] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    tie {
      dict set spare_ties [lindex $fields 1] [lindex $fields 2]
    }
    type {
      set pins {}
      foreach pin [lrange $fields 3 end] {
        if {![regexp {^(\w+)=([01])$} $pin -> name level]} {
          error "spare plan: bad pin '$pin' in '$line'"
        }
        dict set pins $name $level
      }
      dict set spare_types [lindex $fields 1] [dict create master [lindex $fields 2] pins $pins]
    }
    mix {
      set counts {}
      foreach count [lrange $fields 2 end] {
        if {![regexp {^(\w+)=(\d+)$} $count -> type number] || ![dict exists $spare_types $type]} {
          error "spare plan: bad count '$count' in '$line'"
        }
        dict set counts $type $number
      }
      dict set spare_mixes [lindex $fields 1] $counts
    }
    region {
      if {[llength $fields] != 4 || ![dict exists $spare_mixes [lindex $fields 2]]} {
        error "spare plan: bad region line '$line'"
      }
      dict set spare_regions [lindex $fields 1] [lrange $fields 2 3]
    }
    reach {}
    default {
      error "spare plan: unknown line '$line'"
    }
  }
}
close $spare_file

# Every input of every type is named and tied, and its master exists
dict for {type spec} $spare_types {
  set master [$db findMaster [dict get $spec master]]
  if {$master eq "NULL"} {
    error "spare plan: no master [dict get $spec master]"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {[$mterm getIoType] eq "INPUT" && ![dict exists $spec pins $name]} {
      error "spare plan: input $name of $type is not tied"
    }
  }
  foreach name [dict keys [dict get $spec pins]] {
    if {[$master findMTerm $name] eq "NULL"} {
      error "spare plan: $type has no pin $name"
    }
  }
}

# ============================================================================
# Regions
# ============================================================================

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_width [expr {$core_x1 - $core_x0}]

set banks [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
if {[llength $banks] != 8} {
  error "spares: found [llength $banks] bank SRAMs, not 8"
}
set bank_y0 [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
set bank_y1 [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 3}]]

set region_boxes {}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set region_boxes lane$lane [list [expr {$core_x0 + $lane * $core_width / 4}] [$core yMin] \
    [expr {$core_x0 + ($lane + 1) * $core_width / 4}] $bank_y0]
  set west [lindex $banks [expr {2 * $lane}]]
  set east [lindex $banks [expr {2 * $lane + 1}]]
  dict set region_boxes channel$lane [list [lindex $west 1] $bank_y0 [lindex $east 0] $bank_y1]
}
foreach third {west middle east} index {0 1 2} {
  dict set region_boxes north_$third [list [expr {$core_x0 + $index * $core_width / 3}] $bank_y1 \
    [expr {$core_x0 + ($index + 1) * $core_width / 3}] [$core yMax]]
}

# Row pieces of a region, without the macros and their halos
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]

proc free_rows {box} {
  global block macro_boxes
  lassign $box x0 y0 x1 y1
  set pieces {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set ry0 [$rbox yMin]
    set ry1 [$rbox yMax]
    if {$ry0 < $y0 || $ry1 > $y1} continue
    set spans [list [list [expr {max($x0, [$rbox xMin])}] [expr {min($x1, [$rbox xMax])}]]]
    foreach macro $macro_boxes {
      lassign $macro mx0 my0 mx1 my1
      if {$my1 <= $ry0 || $my0 >= $ry1} continue
      set cut {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$mx1 <= $sx0 || $mx0 >= $sx1} {
          lappend cut $span
          continue
        }
        if {$mx0 > $sx0} { lappend cut [list $sx0 $mx0] }
        if {$mx1 < $sx1} { lappend cut [list $mx1 $sx1] }
      }
      set spans $cut
    }
    foreach span $spans {
      if {[lindex $span 1] > [lindex $span 0]} {
        lappend pieces [list {*}$span $ry0 $ry1 [$row getOrient]]
      }
    }
  }
  return $pieces
}

# ============================================================================
# Clusters
# ============================================================================

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_count 0
set tie_count 0
dict for {region plan} $spare_regions {
  lassign $plan mix clusters
  if {![dict exists $region_boxes $region]} {
    error "spares: no region $region in the floorplan"
  }
  lassign [dict get $region_boxes $region] x0 y0 x1 y1
  set pieces [free_rows [list $x0 $y0 $x1 $y1]]
  if {![llength $pieces]} {
    error "spares: region $region has no free rows"
  }

  # An even grid of cluster centres over the region
  set width  [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set columns [expr {max(1, round(sqrt($clusters * $width / $height)))}]
  set lines   [expr {int(ceil(double($clusters) / $columns))}]

  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set column [expr {$cluster % $columns}]
    set line   [expr {$cluster / $columns}]
    set in_line [expr {min($columns, $clusters - $line * $columns)}]
    set x [expr {$x0 + ($column + 0.5) * $width / $in_line}]
    set y [expr {$y0 + ($line + 0.5) * $height / $lines}]

    # Nearest free row piece with room for the cluster
    set best {}
    set best_distance {}
    foreach piece $pieces {
      lassign $piece px0 px1 py0 py1 orient
      set cx [expr {min(max($x, $px0), $px1)}]
      set cy [expr {($py0 + $py1) / 2.0}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $px0 $px1 $py0 $cx $orient]
        set best_distance $distance
      }
    }
    lassign $best px0 px1 py0 cx orient

    # Tie cells, then the spares, side by side from the centre
    set cells {}
    set ties {}
    dict for {level master_name} $spare_ties {
      set name spare_tie${level}_${region}_$cluster
      set tie [odb::dbInst_create $block [$db findMaster $master_name] $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach mterm [[$tie getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
          [$tie findITerm [$mterm getName]] connect $net
        }
      }
      $tie setDoNotTouch 1
      dict set ties $level $net
      lappend cells $tie
      incr tie_count
    }
    dict for {type count} [dict get $spare_mixes $mix] {
      set spec [dict get $spare_types $type]
      set master [$db findMaster [dict get $spec master]]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master spare_${region}_${cluster}_${type}_$k]
        dict for {pin level} [dict get $spec pins] {
          [$inst findITerm $pin] connect [dict get $ties $level]
        }
        if {![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
          $inst setDoNotTouch 1
        }
        lappend cells $inst
        incr spare_count
      }
    }

    dict for {level net} $ties {
      $net setDoNotTouch 1
    }

    set total 0
    foreach cell $cells {
      incr total [[$cell getMaster] getWidth]
    }
    set start [expr {max($px0, min($px1 - $total, round($cx - $total / 2.0)))}]
    set start [expr {$start - ($start % $site_width)}]
    foreach cell $cells {
      $cell setOrient $orient
      $cell setLocation $start $py0
      $cell setPlacementStatus PLACED
      incr start [[$cell getMaster] getWidth]
    }
  }
}
puts "spares: $spare_count spare cells and $tie_count tie cells in [dict size $spare_regions] regions"
