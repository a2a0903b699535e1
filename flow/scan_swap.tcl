# ============================================================================
# scan_swap.tcl    Scan flops in place of plain flops
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)

# Each DFFHQN becomes the SDFH of the same drive and flavour, whose QN is
# the same function while SE is low. Synchronizer stages stay plain flops,
# so that no chain passes through a crossing. The database swaps masters
# only between cells with the same pins, so each flop is made anew under
# its own name, on its own nets and in its own lane group.
set db      [ord::get_db]
set block   [ord::get_db_block]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} continue
  if {[regexp {\.sync_(meta|out)(\\?\[|\$|$)} [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master"
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

# Every flop left plain must be a synchronizer stage
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![regexp {\.sync_(meta|out)(\\?\[|\$|$)} [$inst getName]]} {
    error "scan swap: [$inst getName] is still $master"
  }
}

puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
if {$swapped == 0 || $kept == 0} {
  error "scan swap: nothing to swap or no synchronizer found"
}

check_supplies

save_stage 3_scan_swap
