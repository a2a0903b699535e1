# ============================================================================
# metal_connect.tcl    Spare connections of a metal-only change
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_views
read_def $::env(INPUT_DEF)
source $::env(METAL_PATCH)

set block [ord::get_db_block]

# Names in the patch carry no escapes, the database escapes brackets
proc find_by_name {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# New nets
foreach name $metal_new_nets {
  if {[find_by_name net $name] ne "NULL"} {
    error "metal: new net $name is in the start layout"
  }
  odb::dbNet_create $block $name
}

# Every pin of the patch moves to its net
set moved 0
foreach connection $metal_connections {
  lassign $connection inst_name pin net_name
  set inst [find_by_name inst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  set net [find_by_name net $net_name]
  if {$net eq "NULL"} {
    error "metal: no net $net_name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr moved
}
puts "metal: $moved pins connected, [llength $metal_new_nets] new nets"

# Cells and places are those of the start
set placed 0
foreach inst [$block getInsts] {
  incr placed
}
puts "metal: $placed cells"

write_def $::env(PATCHED_DEF)
