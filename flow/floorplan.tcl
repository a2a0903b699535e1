# ============================================================================
# floorplan.tcl    Outline, macros, pins and lane regions
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_views
read_timing_views
read_verilog $::env(NETLIST)
link_design marinera
read_constraints $::env(SDC_FUNC)
check_constrained

# ============================================================================
# Outline
# ============================================================================

set margin      $::env(CORE_MARGIN)
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_x0     $margin
set core_y0     $margin
set core_x1     [expr {$margin + $core_width}]
set core_y1     [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_wire_values

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro corners snap to 0.432 um across, a whole number of sites and M5
# tracks, and to 2.16 um up, a whole number of rows and M4 tracks, so that
# every SRAM pin lands on a track.
proc snap {value step} {
  expr {round($value / $step) * $step}
}

# The database keeps the netlist's escapes in names, as in g_bank\[0\]
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set halo        $::env(MACRO_HALO)
set south_band  $::env(SOUTH_BAND)
set north_band  $::env(NORTH_BAND)
set macro_grid  0.432
set row_grid    2.16

# Bank SRAMs: one row in the middle band, each bank a facing pair whose
# pins share the channel between them
set bank_macros {}
foreach inst [macros_of fakeram_256x128] {
  if {![regexp {g_bank\[(\d+)\]} [plain_name $inst] -> bank]} {
    error "floorplan: [$inst getName] belongs to no bank"
  }
  dict lappend bank_macros $bank $inst
}
if {[dict size $bank_macros] != 4} {
  error "floorplan: found [dict size $bank_macros] banks, not 4"
}

set bank_master  [[lindex [macros_of fakeram_256x128] 0] getMaster]
set bank_width   [expr {[$bank_master getWidth] / double($dbu)}]
set channel      $::env(PAIR_CHANNEL)
set pair_pitch   [expr {2 * $bank_width + $channel + $::env(PAIR_GAP)}]
set row_width    [expr {4 * $pair_pitch - $::env(PAIR_GAP)}]
set bank_west    [expr {$core_x0 + ($core_width - $row_width) / 2}]
set bank_y       [snap [expr {$core_y0 + $south_band + $halo}] $row_grid]

set planned {}
foreach bank [lsort -integer [dict keys $bank_macros]] {
  set pair [lsort [lmap inst [dict get $bank_macros $bank] {$inst getName}]]
  if {[llength $pair] != 2} {
    error "floorplan: bank $bank has [llength $pair] SRAMs, not 2"
  }
  lassign $pair left right
  set left_x  [snap [expr {$bank_west + $bank * $pair_pitch}] $macro_grid]
  set right_x [snap [expr {$left_x + $bank_width + $channel}] $macro_grid]
  place_macro -macro_name $left  -location [list $left_x  $bank_y] -orientation MY
  place_macro -macro_name $right -location [list $right_x $bank_y] -orientation R0
  lappend planned [$block findInst $left] MY [$block findInst $right] R0
}

# Lane buffers: one in each lane slice, at the slice's east end with its
# pins facing west to the capture flops
set slice_width [expr {$core_width / 4}]
set lane_macros {}
foreach inst [macros_of fakeregfile_64x64] {
  if {![regexp {g_channel\[(\d+)\]} [plain_name $inst] -> lane]} {
    error "floorplan: [$inst getName] belongs to no lane"
  }
  dict set lane_macros $lane $inst
}
if {[dict size $lane_macros] != 4} {
  error "floorplan: found [dict size $lane_macros] lane buffers, not 4"
}

set lane_width [expr {[[[dict get $lane_macros 0] getMaster] getWidth] / double($dbu)}]
dict for {lane inst} $lane_macros {
  set slice_x1 [expr {$core_x0 + ($lane + 1) * $slice_width}]
  set lane_x   [snap [expr {$slice_x1 - $::env(LANE_SRAM_EAST) - $lane_width}] $macro_grid]
  set lane_y   [snap [expr {$core_y0 + $::env(LANE_SRAM_SOUTH)}] $row_grid]
  place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0
  lappend planned $inst R0
}

# Every macro lies inside the core, in its planned orientation, and
# overlaps no other
set core_box [$block getCoreArea]
foreach {inst orient} $planned {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ne $orient} {
    error "floorplan: [$inst getName] is [$inst getOrient], not $orient"
  }
  $inst setPlacementStatus FIRM
}
foreach {first orient} $planned {
  foreach {second other} $planned {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "floorplan: [$first getName] overlaps [$second getName]"
    }
  }
}

# ============================================================================
# Rows and taps
# ============================================================================

# Row pieces shorter than ROW_MIN_WIDTH beside a macro would get no tap, so
# they are dropped and the space is left to routing
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width $::env(ROW_MIN_WIDTH)

# ============================================================================
# Pins
# ============================================================================

# Port names for a list of patterns, bus bits in index order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

proc edge_span {x0 x1} {
  format "%.3f-%.3f" $x0 $x1
}

# Lane n: its rx pins with rx_clkn in their middle, then its request lane,
# all inside its slice of the south edge, lanes west to east
for {set lane 0} {$lane < 4} {incr lane} {
  set rx_bits   [port_names [list rx_data$lane* rx_side$lane*]]
  set middle    [expr {[llength $rx_bits] / 2}]
  set rx_pins   [linsert $rx_bits $middle rx_clk$lane]
  set creq_pins [port_names [list creq${lane}_*]]

  set slice_x0  [expr {$core_x0 + $lane * $slice_width}]
  set split_x   [expr {$slice_x0 + 0.6 * $slice_width}]
  set slice_x1  [expr {$slice_x0 + $slice_width}]

  set_io_pin_constraint -pin_names $rx_pins -region bottom:[edge_span [expr {$slice_x0 + 1}] [expr {$split_x - 0.5}]]
  set_io_pin_constraint -pin_names $rx_pins -group -order
  set_io_pin_constraint -pin_names $creq_pins -region bottom:[edge_span [expr {$split_x + 0.5}] [expr {$slice_x1 - 1}]]
}

# Crossbar ports on the north edge
set_io_pin_constraint -pin_names [port_names {xreq_* xrsp_*}] -region top:*

# West edge: AHB beside its front end in the north band, the core clock and
# reset at mid height, scan in the south band
set north_y0 [expr {$core_y1 - $north_band}]
set_io_pin_constraint -pin_names [port_names {h*}] -region left:[edge_span $north_y0 [expr {$core_y1 - 1}]]

set middle_y [expr {($core_y0 + $core_y1) / 2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region left:[edge_span [expr {$middle_y - 1}] [expr {$middle_y + 1}]]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -group -order

set_io_pin_constraint -pin_names [port_names {scan_*}] -region left:[edge_span [expr {$core_y0 + 1}] [expr {$core_y0 + $south_band}]]

# A released abstract fixes every pin. The pin placer's order of the
# creq and crossbar pins follows the netlist, so a new synthesis would move
# them; each pin is put back at its released place, layer and size instead.
if {$::env(PIN_PLACES) eq ""} {
  place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) -corner_avoidance 2
} else {
  set placed 0
  set pin_file [open $::env(PIN_PLACES)]
  foreach line [split [read $pin_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: released pin $name is not a port"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  close $pin_file
  if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed released pins for [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $placed pins at their released places"
}

# ============================================================================
# Lane regions
# ============================================================================

# Each lane's capture flops, sideband store and request registers stay in
# a strip of their slice along the south edge, west of the lane buffer.
# The placer keeps other cells out of a region, so the strip is sized for
# its own flops and leaves the rest of the band to the drains.
set region_height $::env(LANE_REGION_HEIGHT)
dict for {lane inst} $lane_macros {
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  set x0 [expr {round(($core_x0 + $lane * $slice_width) * $dbu)}]
  set x1 [expr {[[$inst getBBox] xMin] - round($halo * $dbu)}]
  set y0 [expr {round($core_y0 * $dbu)}]
  set y1 [expr {round(($core_y0 + $region_height) * $dbu)}]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region lane$lane]
  set members 0
  foreach cell [$block getInsts] {
    if {[$cell isBlock]} continue
    set name [plain_name $cell]
    if {[string first "g_channel\[$lane\].u_lane_rx." $name] == 0 || [string first "g_channel\[$lane\].u_chreq." $name] == 0} {
      $group addInst $cell
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: lane $lane region has no cells"
  }
  puts "lane$lane region: $members cells"
}

save_stage 1_floorplan
