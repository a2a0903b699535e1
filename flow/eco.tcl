# ============================================================================
# eco.tcl    Hold and setup repair on the routed block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views {SS FF}
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

file mkdir $out_dir/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

# Fillers make way for the new cells and come back after
remove_fillers
global_route -start_incremental

# Sign-off holds every core_clk port register within 5% of the period of
# the mean arrival over all core_clk registers. The latest port registers
# (response slices, the splitter's request buffer, scan chain ends) came
# out 68 ps past that mean (run 10), and routing moved them by up to 50 ps
# against the tree stage's estimate (run 11). So on the extracted routes
# every earlier leaf is padded up to a margin short of the latest port
# register, which raises the mean towards it.
source $::env(FLOW_DIR)/clock_balance.tcl
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set port_pins  [port_clock_pins core_clk $::env(CORE_PORT_INPUTS) $::env(CORE_PORT_OUTPUTS)]
set latest     [tcl::mathfunc::max {*}[lmap pin $port_pins {get_property $pin arrival_max_rise}]]
set clock_pins [all_registers -clock core_clk -clock_pins]
set pads       [pad_leaves core_clk $clock_pins [expr {$latest - $::env(CLOCK_PORT_PAD_MARGIN)}] 1 {} core_clk_eco_pad]
puts "eco: $pads pad buffers, latest of [llength $port_pins] port registers at [format %.1f $latest] ps"

detailed_placement
global_route -end_incremental

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $out_dir/reports/eco_pads_drc.rpt \
  -verbose 1

# Timing repair on the routes of the pads. Port budgets count from the mean
# arrival, which the pads moved, so the constraints are read again.
# Sign-off extracts the routed block afresh and read hold a few ps worse
# than the flow at FF, and setup 12 ps worse at SS (run 10), so both
# repairs aim past zero by margins of their own.
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)

# The timer gives no slew on a net that case analysis holds constant, so
# the shift and test enable nets are repaired with their case analysis
# lifted. Sign-off still judges their slew, and found 40 clock gate SE
# pins at 358 ps against 320 ps behind one inverter with 188 um of wire
# (run 11).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN)
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules -for_timing

repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_OPTIONS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $out_dir/reports/eco_drc.rpt \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# ============================================================================
# Leakage recovery
# ============================================================================

# Repair leaves LVT and SLVT cells on paths with slack to spare, and their
# leakage at SS counts against the idle share (run 28: 15.01% against the
# 15% limit). Each logic cell outside the clock network moves to the next
# slower threshold, most slack first, and keeps it only while the worst
# setup slack stays at the ECO margin. The flavours share one footprint, so
# no wire changes.
extract_parasitics -ext_model_file $rules -for_timing
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(SL|L)$} $master -> base vt] || [string match "ICG*" $master]} {
    continue
  }
  set output ""
  set clock 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL"} {
      set output "[$inst getName]/[[$term getMTerm] getName]"
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
  }
  if {$clock || $output eq ""} {
    continue
  }
  set slack [get_property [get_pins $output] slack_max]
  if {$slack eq "INF"} {
    set slack 1e9
  }
  if {$slack >= $::env(ECO_SETUP_MARGIN)} {
    lappend candidates [list $slack [$inst getName] $base $vt]
  }
}

set swaps 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name base vt
  foreach slower [expr {$vt eq "SL" ? {L R} : {R}}] {
    replace_cell $name ${base}_$slower
    if {[sta::worst_slack_cmd max] * 1e12 < $::env(ECO_SETUP_MARGIN)} {
      replace_cell $name ${base}_$vt
      break
    }
    set vt $slower
    incr swaps
  }
}
puts "leakage recovery: $swaps threshold steps on [llength $candidates] cells"

save_stage 13_eco
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v

# ============================================================================
# Reports
# ============================================================================

tee -variable check_output [list detailed_route -check_only -output_drc $out_dir/reports/final_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_output -> violations]} {
  error "route check: no violation count in the router's output"
}
puts "router violations: $violations"

extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/final_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $out_dir/reports/final_hold.txt
report_design_area

if {$violations > 0} {
  error "route check: $violations violations left"
}
