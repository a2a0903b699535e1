# ============================================================================
# place.tcl    Port buffers, electrical repair and setup repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views
set_wire_values
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# ============================================================================
# Spare cells
# ============================================================================

source $::env(FLOW_DIR)/spares.tcl

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# The test pins are held by case analysis in every mode, which buffer_ports
# skips, so they get their buffers by hand.
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# A lane region keeps other cells out, so the buffers of a lane's pins
# join its group. Left outside, they were pushed beside the lane buffer,
# up to 16 um from both their pin and their flop, and their wires crowded
# M2 along the south edge.
set block [ord::get_db_block]
set buffer_master $::env(PORT_BUFFER)
for {set lane 0} {$lane < 4} {incr lane} {
  set group [$block findGroup lane$lane]
  set members 0
  foreach port [$block getBTerms] {
    if {![regexp "^(rx_\[a-z\]+$lane|creq${lane}_\[a-z\]+)(\\\[|\$)" [$port getName]]} continue
    foreach pin [[$port getNet] getITerms] {
      set cell [$pin getInst]
      if {[[$cell getMaster] getName] eq $buffer_master && [$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr members
      }
    }
  }
  puts "lane$lane region: $members port buffers"
}

# ============================================================================
# Repair
# ============================================================================

# Shift enable and the other held nets get their trees here too
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

report_worst_slack -max
report_tns

save_stage 6_place
