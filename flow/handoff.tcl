# ============================================================================
# handoff.tcl    Timing views, parasitics and abstract of the block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set corner $::env(CORNER)
set dir    $::env(HANDOFF_DIR)
set work   $::env(HANDOFF_WORK)
set step   $::env(HANDOFF_STEP)
set mode   $::env(MODE)

read_db $::env(INPUT_DB)
read_timing_views $corner
set_wire_values
set ::clock_tree_built 1

# ============================================================================
# Parasitics
# ============================================================================

# The func model session of a corner extracts the block, and every later
# session of that corner reads its SPEF, so all views of a corner are
# timed on one extraction. The timer sees an extraction only once it is
# written and read back.
if {$step eq "model" && $mode eq "func"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $work/marinera_$corner.spef
}
read_spef $work/marinera_$corner.spef

# ============================================================================
# Constraints of a mode, resolved on the routed block
# ============================================================================

# Port budgets count from a reference register that the constraints choose
# from the clock arrivals, so they are read on the corner's extracted
# parasitics and written back by the timer with that register named.
if {$step eq "constraints"} {
  read_constraints $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_sdc -digits 4 $work/$mode.sdc
  exit
}

# ============================================================================
# Timing model
# ============================================================================

# The model's constraints leave out the driving cell of the inputs, which
# the timing model would otherwise add into every arc from an input
read_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Each corner runs in a session of its own, since with several corners
# loaded a fast model takes slow clock-to-output times
set library $::env(MODEL_LIBRARY)
write_timing_model -library_name $library $dir/$library.lib
write_sdc -digits 4 $work/$library.sdc

if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $dir/marinera.lef
}
