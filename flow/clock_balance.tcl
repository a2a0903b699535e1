# ============================================================================
# clock_balance.tcl    Leaf padding of core_clk towards a target arrival
# ============================================================================

# Clock pins of the given registers, by the driver of their clock net
proc leaf_arrivals {pins} {
  set leaves {}
  foreach pin $pins {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name $driver] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the registers that a port with a budget reaches or is
# reached from without a register between
proc port_clock_pins {clock inputs outputs} {
  set port_cells {}
  foreach cell [concat \
      [get_fanout -from [get_ports $inputs -filter "direction == input"] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports $outputs -filter "direction == output"] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $port_cells [get_full_name [get_property $pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pads the leaf drivers of the given clock pins whose flops arrive a whole
# step or more ahead of the target, which is the mean over those pins unless
# given. The update script brings the parasitics up to date before each
# round. Returns the number of pad buffers.
proc pad_leaves {label pins target rounds update name} {
  global block dbu
  set step [expr {double($::env(CLOCK_PAD_STEP))}]
  set pads 0
  for {set round 0} {$round < $rounds} {incr round} {
    eval $update
    set leaves [leaf_arrivals $pins]
    if {$target eq ""} {
      set target [mean_of [concat {*}[dict values $leaves]]]
    }
    set padded 0
    dict for {driver times} $leaves {
      set count [expr {int(($target - [mean_of $times]) / $step)}]
      if {$count <= 0} continue
      set inst  [get_property [get_pins $driver] instance]
      set input [get_pins -of_objects $inst -filter "direction == input && name != ENA && name != SE"]
      set box   [[$block findInst [string map {[ \\[ ] \\]} [get_full_name $inst]]] getBBox]
      set x     [expr {[$box xMin] / double($dbu)}]
      set y     [expr {[$box yMin] / double($dbu)}]
      for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -load_pins $input -buffer_cell $::env(CLOCK_PAD_BUFFER) -location [list $x $y] \
          -buffer_name $name -net_name $name
        incr pads
      }
      incr padded
    }
    puts [format "clock balance: %s round %d, target %.1f ps, %d leaves padded" $label $round $target $padded]
    detailed_placement
    if {!$padded} break
  }
  return $pads
}
