# ============================================================================
# equiv_netlist.tcl    Placed netlist without the scan outputs
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)

# The RTL ties scan_out low and the flow stitches the chains to it, so the
# ports go and their nets stay as inner wires for the comparison
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "equivalence netlist: removed $removed scan outputs, not 16"
}

write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)
