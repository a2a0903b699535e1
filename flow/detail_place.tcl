# ============================================================================
# detail_place.tcl    Legal placement, checks and placement reports
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views
set_wire_values
read_constraints $::env(SDC_FUNC)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constrained

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
file mkdir $out_dir/reports

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/place_paths.txt
report_checks -path_delay max -group_path_count 1 -format end > $out_dir/reports/place_groups.txt
report_design_area
report_cell_usage -verbose > $out_dir/reports/place_cells.txt

# SLVT stays under its share of all placed cells
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells: %d of %d, %.1f%%" $slvt $cells $slvt_share]
if {$slvt_share > $::env(SLVT_SHARE_MAX)} {
  error "SLVT share [format %.1f $slvt_share]% over $::env(SLVT_SHARE_MAX)%"
}

save_stage 7_detail_place
