# ============================================================================
# functional_eco.tcl    Logic patch applied to the routed block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views {SS FF}
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports

source $::env(ECO_PATCH)

set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# ============================================================================
# Lookups
# ============================================================================

# Names in the netlist carry no escapes, the database escapes brackets
proc find_by_name {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no $kind named $name"
}

proc master {name} {
  set object [[ord::get_db] findMaster $name]
  if {$object eq "NULL"} {
    error "eco: no cell $name"
  }
  return $object
}

proc sequential_master {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} [$master getName]]
}

set new_nets {}
set net_count 0

# Pins of every net as the start database has them, taken when the patch
# first changes the net, so that the rerouted nets are exactly those whose
# pins differ at the end
set start_pins {}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc note_net {net} {
  global start_pins
  if {$net ne "NULL" && ![dict exists $start_pins [$net getName]]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

proc reconnect {iterm net} {
  note_net [$iterm getNet]
  note_net $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc patch_net {connection} {
  global new_nets net_count
  set block [ord::get_db_block]
  set kind [lindex $connection 0]
  if {$kind eq "routed"} {
    return [find_by_name net [lindex $connection 1]]
  }
  set key [join $connection :]
  if {![dict exists $new_nets $key]} {
    incr net_count
    dict set new_nets $key [odb::dbNet_create $block eco_net_$net_count]
  }
  return [dict get $new_nets $key]
}

# ============================================================================
# New cells
# ============================================================================

remove_fillers
global_route -start_incremental

set added {}
set touched {}
set gate_count 0
foreach gate $eco_gates {
  lassign $gate name cell pins
  incr gate_count
  set inst [odb::dbInst_create $block [master $cell] eco_gate_$gate_count]
  lappend added $inst
  foreach {pin connection} $pins {
    set net [patch_net $connection]
    reconnect [$inst findITerm $pin] $net
    dict set touched [$net getName] $net
  }
}

# New registers are scan flops on the clock leaf and chain of a register of
# the same unit: each follows that register in its chain
set scan_master [master SDFHx1_ASAP7_75t_R]
set new_flops {}
foreach register $eco_registers {
  lassign $register name cell pins
  set unit [join [lrange [split $name .] 0 end-1] .]
  set neighbour ""
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string first "$unit." $inst_name] == 0
        && [lsearch -exact $new_flops $inst] < 0} {
      set scan_out [[$inst findITerm QN] getNet]
      foreach iterm [$scan_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set neighbour $inst
          break
        }
      }
    }
    if {$neighbour ne ""} break
  }
  if {$neighbour eq ""} {
    error "eco: no scan flop of $unit to follow"
  }

  set flop [odb::dbInst_create $block $scan_master $name]
  lappend added $flop
  lappend new_flops $flop
  foreach {pin connection} $pins {
    set net [patch_net $connection]
    reconnect [$flop findITerm $pin] $net
    dict set touched [$net getName] $net
  }
  reconnect [$flop findITerm CLK] [[$neighbour findITerm CLK] getNet]
  reconnect [$flop findITerm SE] [[$neighbour findITerm SE] getNet]

  # neighbour QN -> new SI, new QN -> the SI that the neighbour fed
  set chain_net [[$neighbour findITerm QN] getNet]
  set next_si ""
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next_si $iterm
    }
  }
  set output [patch_net [list register $name QN]]
  reconnect [$flop findITerm QN] $output
  reconnect $next_si $output
  reconnect [$flop findITerm SI] $chain_net
  dict set touched [$chain_net getName] $chain_net
  dict set touched [$output getName] $output
  puts "eco: $name after [$neighbour getName] on clock net [[[$neighbour findITerm CLK] getNet] getName]"
}

# ============================================================================
# Sinks and the cones they leave behind
# ============================================================================

set released {}
foreach sink $eco_sinks {
  lassign $sink inst_name pin connection
  set inst [find_by_name inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [patch_net $connection]
  reconnect $iterm $net
  dict set touched [$net getName] $net
  if {$old ne "NULL"} {
    lappend released $old
  }
}

# A net without loads loses its driver when that is a logic cell whose
# outputs drive nothing else, and so on backwards
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set queue $released
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[net_loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [sequential_master [$driver getMaster]]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  foreach iterm [$driver getITerms] {
    note_net [$iterm getNet]
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    dict set touched [$input getName] $input
    lappend queue $input
  }
}

# Nets left with no pin at all go too
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
foreach net $released {
  catch {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the cells that it drives, so that the
# patch sits beside the registers it feeds and a long wire, where there is
# one, lies on its inputs. A cell whose loads are all new waits for them, and
# the passes repeat until every new cell has a place.
proc load_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other isInputSignal] || ![dict exists $placed [$other_inst getId]]} continue
      lassign [dict get $placed [$other_inst getId]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    dict set placed [$inst getId] [list $x $y]
  }
}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set still {}
  foreach inst $waiting {
    set centre [load_centre $inst $placed]
    if {$centre eq ""} {
      lappend still $inst
    } else {
      dict set placed [$inst getId] $centre
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells have no placed load"
}
foreach inst $added {
  lassign [dict get $placed [$inst getId]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}


# Every start cell is locked, so that legalization moves only new cells
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set statuses [$inst getId] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getId]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getId]]
  }
}
check_placement -verbose

# ============================================================================
# Timing round on the new cells
# ============================================================================

# Start cells keep their size and place, so repair can only add buffers and
# size the new cells. The wire estimate is that of placement; the routed
# figures follow below.
# Start nets stay as they are too, except those that the patch gave new
# pins: repair works on the patch and its inputs alone.
set start_masters {}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getId]]} {
    $inst setDoNotTouch 1
    dict set start_masters [$inst getId] [[$inst getMaster] getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && [dict exists $start_nets $name] && ![dict exists $start_pins $name]
      && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_hold $::env(ECO_HOLD_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}
set changed 0
set present {}
foreach inst [$block getInsts] {
  dict set present [$inst getId] 1
  if {[dict exists $statuses [$inst getId]]} {
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne [dict get $start_masters [$inst getId]]} {
      incr changed
    }
  }
}
set lost 0
dict for {id master} $start_masters {
  if {![dict exists $present $id]} {
    incr lost
  }
}
if {$changed > 0 || $lost > 0} {
  error "eco: the timing round resized $changed and removed $lost start cells"
}
puts "eco: the timing round added [expr {[llength [$block getInsts]] - $before}] cells"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getId]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getId]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getId]]
  }
}
check_placement -verbose

# The new cells as they stand now: repair may have taken back a buffer
set moves {}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getId]]} continue
  lassign [$inst getLocation] x y
  lappend moves [format "%-40s %-28s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

set touched {}
dict for {name pins} $start_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    dict set touched $name 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $out_dir/reports/functional_eco_drc.rpt \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# ============================================================================
# Scan chains traced again
# ============================================================================

proc next_scan_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$name eq "SI"} {
      lappend found [$iterm getInst]
    } elseif {$name eq "A" && [regexp {^(BUF|INV|HB)} $master] && $depth > 0} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_scan_flops $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set chain_lines {}
set chain_channel [open $::env(SCAN_ORDER_IN)]
gets $chain_channel header
while {[gets $chain_channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line chain clock
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set following [next_scan_flops $net 12]
    if {[llength $following] == 0} break
    if {[llength $following] > 1} {
      error "eco: chain $chain forks after [llength $flops] flops"
    }
    lappend flops [lindex $following 0]
    set net [[[lindex $following 0] findITerm QN] getNet]
  }
  lappend chain_lines [format "%-6s %-9s %6d  %s  %s" $chain $clock [llength $flops] \
                         [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_channel
set channel [open $out_dir/reports/scan_order.txt w]
puts $channel $header
puts $channel [join $chain_lines "\n"]
close $channel
puts [join $chain_lines "\n"]

# ============================================================================
# Save and report
# ============================================================================

write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v

set channel [open $out_dir/reports/functional_eco.txt w]
puts $channel "# cells added, with their legal places in um"
puts $channel [join $moves "\n"]
puts $channel "# cells removed"
puts $channel [join $removed "\n"]
puts $channel "# nets touched"
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

tee -variable check_output [list detailed_route -check_only -output_drc $out_dir/reports/final_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_output -> violations]} {
  error "route check: no violation count in the router's output"
}
puts "router violations: $violations"

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out_dir/reports/final_hold.txt
report_design_area

if {$violations > 0} {
  error "route check: $violations violations left"
}
